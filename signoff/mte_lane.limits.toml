# mulgara-mte lane partition: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 34000                         # twice the 17,000 cells of one lane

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
