# mulgara-mte top level: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 24000                         # ceiling: twice the 12,000-cell estimate of top logic, since synthesis settings alone move a count by half

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.0                     # 3% per rail, shared: 2% top, 1% lane

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.35]
[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.35]
[[timing.clock]]
name = ["clk_core", "clk_axi"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 5.5]
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_segment"   # FIGURE cycles_per_segment of the workload run, 16-edge mask
max = 1.5                             # 2.0 at two edge units, in proportion at three (N = 6)

[[goal]]
figure = "die_area_um2"               # outline fixed at RTL freeze: 2,820 x 1,880 um, 3:2
max = 5301600
