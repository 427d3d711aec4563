name,figure,value
mte_lane,bench_cycles_per_segment,1.4993
mte_lane,bench_segment_and_hit_path_cycles,9
mte_lane,bench_segment_and_hit_read_cycles,7
mte_lane,bench_writeback_cycles,1
mte_lane,cell_area_um2,190843
mte_lane,core_area_um2,352763
mte_lane,die_area_um2,365340
mte_lane,excepted_endpoints,0
mte_lane,exceptions,1
mte_lane,hold_slack_ns,0.125889
mte_lane,period_ns,10
mte_lane,power_mw,14.7683
mte_lane,setup_slack_ns,0.316406
mte_lane,synth_cells,21281
mte_lane,timed_endpoints,7260
mte_lane,wire_length_um,747436
mte_top,bench_cycles_per_segment,1.4993
mte_top,bench_segment_and_hit_path_cycles,9
mte_top,bench_segment_and_hit_read_cycles,7
mte_top,bench_writeback_cycles,1
mte_top,cell_area_um2,154418
mte_top,core_area_um2,4.14206e+06
mte_top,die_area_um2,4.4376e+06
mte_top,excepted_endpoints,8
mte_top,exceptions,4
mte_top,hold_slack_ns,0.100598
mte_top,max_delays_ns,5
mte_top,period_ns,10
mte_top,power_mw,111.063
mte_top,setup_slack_ns,0.074308
mte_top,synth_cells,8412
mte_top,timed_endpoints,9327
mte_top,wire_length_um,1.17293e+06
