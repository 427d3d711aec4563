# mulgara-mte lane partition: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 34000                         # ceiling: twice the 17,000-cell estimate of a lane, since synthesis settings alone move a count by half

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
ir_drop_pct = 1.0                     # 3% per rail, shared: 2% top, 1% lane

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.35]
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[goal]]
figure = "die_area_um2"               # outline fixed at RTL freeze: 594.32 x 614.72 um, cells at 50%
max = 365341
