# ==========================================================================
# mte_lane.common.sdc : lane clock, derates, drivers and port budgets
# ==========================================================================

# --------------------------------------------------------------------------
# clk_core
# --------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# scan_en and scan_mode hold one level through each mode, 0 in func and 1
# in shift, where the tester drives both clocks at 50 ns
set_case_analysis $scan_level [get_ports {scan_en scan_mode}]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the lane's registers. The
# spine's registers launch and capture every lane port, so one set holds in
# all four placements.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set segment_inputs [get_ports {seg_valid seg_x0[*] seg_y0[*] seg_x1[*] seg_y1[*] seg_bin[*] seg_count}]
set vertex_inputs  [get_ports {vtx_valid vtx_index[*] vtx_x[*] vtx_y[*] vtx_last vtx_edges[*]}]
set result_outputs [get_ports {seg_ready hit_valid hit_region[*] hit_bin[*] hit_count}]

# Segment and vertex inputs
set_input_delay {*}$outside -max $data_in_max [concat $segment_inputs $vertex_inputs]
set_input_delay {*}$outside -min 0.5          [concat $segment_inputs $vertex_inputs]

# Ready and hit outputs
set_output_delay {*}$outside -max $data_out_max $result_outputs
set_output_delay {*}$outside -min 0.5           $result_outputs

# Reset from the top's synchronizer
set_input_delay {*}$outside -max $reset_in_max [get_ports rst_n]
set_input_delay {*}$outside -min 0.5           [get_ports rst_n]

# Scan enables and chains
set_input_delay  {*}$outside -max $scan_in_max  [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0.5           [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.5           [get_ports {scan_out[*]}]
