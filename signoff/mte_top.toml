# ==========================================================================
# mte_top.toml : sign-off configuration of the top level
# ==========================================================================

include = "signoff/mte_top.limits.toml"
design  = "design.json"
patience = 4

# clk_axi is clk_core divided by two in the chip's clock unit, rising edges aligned
related_clocks = [["clk_core", "clk_axi"]]

# --------------------------------------------------------------------------
# Build results
# --------------------------------------------------------------------------

[files]
synth = "build/mte_top/synth.v"
def   = "build/mte_top/final.def"
gds   = "build/mte_top/final.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The layout reads a run-time copy of the SRAM abstract with antenna gate
# areas on its input pins, and the lane abstract that is handed off
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "mte_lane"
lef  = "build/mte_lane/views/mte_lane.lef"
gds  = "build/mte_lane/final.gds"
lib  = { slow = "build/mte_lane/views/mte_lane_ss_100C_1v60.lib", typical = "build/mte_lane/views/mte_lane_tt_025C_1v80.lib", fast = "build/mte_lane/views/mte_lane_ff_n40C_1v95.lib" }

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mte_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mte_top.shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Scan ports stay at 0 in func, but their paths are still timed there
[[timing.port]]
name      = ["scan_en", "scan_mode", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 5.5]
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 5.5]

# Shift runs at 50 ns: half the period on each side of every port
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

# --------------------------------------------------------------------------
# Clocks and crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "reset pins are asynchronous and enter only the two-flop reset synchronizers"

# --------------------------------------------------------------------------
# Inserted test logic
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_lane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan; stitching drives each lane's scan_in pins from top flops, which a lane reads only while scan_en is 1"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "registers are word addressed, so address bits 1:0 are ignored, and the protection bits carry nothing that the block uses"

[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "lockup latch of scan chain 8 between its clk_axi and clk_core flops, transparent while clk_axi is low"

# --------------------------------------------------------------------------
# Macro pins
# --------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_sbuf*.u_macro/addr0*", "u_sbuf*.u_macro/wmask0*", "u_cnt*.u_macro/addr0*", "u_cnt*.u_macro/addr1*", "u_cnt*.u_macro/wmask0*"]
reason = "the macro's Liberty sets a 0.04 ns transition limit on address and mask pins that no kit cell meets; held to the SDC's limit"

# --------------------------------------------------------------------------
# Checkers
# --------------------------------------------------------------------------

# The bench of the design file may not bind into the design, so the checkers
# bound to the lanes' ports, the segment former and the hit merge run as this
# second bench: the same twelve runs, which also print the segment and hit
# latencies at the lane ports as figures
[[extra_bench]]
top = "mte_tb"
files = ["tb/mte_model_pkg.sv", "tb/mte_stimulus_pkg.sv", "tb/mte_check_pkg.sv", "tb/mte_sram_checker.sv", "tb/mte_bench_pkg.sv", "tb/mte_bench_if.sv", "tb/mte_tb.sv", "tb/mte_lane_checker.sv", "tb/mte_former_checker.sv", "tb/mte_merge_checker.sv", "tb/mte_binds.sv"]
defines = ["MTE_MACRO_EVENTS"]
plusargs = ["+test=workload", "+test=geometry", "+test=counters", "+test=framing", "+test=registers", "+test=reset_core", "+test=reset_axi", "+test=reset_sweep", "+test=random +seed=1", "+test=random +seed=2", "+test=edges", "+test=closing"]

# --------------------------------------------------------------------------
# Supply feed
# --------------------------------------------------------------------------

# The chip joins both ends of every met5 strap, at the west and east
# edges of the core. Generated by scripts/supply_feeds.py from the final
# layouts of both levels (make supply-feeds); do not edit by hand.
[power]
sources.vccd1 = [["met5", 61.06, 1837.12], ["met5", 2759.20, 1837.12], ["met5", 61.06, 1777.12], ["met5", 2759.20, 1777.12], ["met5", 61.06, 1717.12], ["met5", 2759.20, 1717.12], ["met5", 61.06, 1657.12], ["met5", 2759.20, 1657.12], ["met5", 61.06, 1597.12], ["met5", 2759.20, 1597.12], ["met5", 61.06, 1537.12], ["met5", 2759.20, 1537.12], ["met5", 61.06, 1477.12], ["met5", 2759.20, 1477.12], ["met5", 61.06, 1417.12], ["met5", 2759.20, 1417.12], ["met5", 61.06, 1357.12], ["met5", 2759.20, 1357.12], ["met5", 61.06, 1297.12], ["met5", 2759.20, 1297.12], ["met5", 61.06, 1237.12], ["met5", 2759.20, 1237.12], ["met5", 61.06, 1177.12], ["met5", 2759.20, 1177.12], ["met5", 61.06, 1117.12], ["met5", 2759.20, 1117.12], ["met5", 61.06, 1057.12], ["met5", 2759.20, 1057.12], ["met5", 61.06, 997.12], ["met5", 2759.20, 997.12], ["met5", 61.06, 937.12], ["met5", 2759.20, 937.12], ["met5", 61.06, 877.12], ["met5", 2759.20, 877.12], ["met5", 61.06, 817.12], ["met5", 2759.20, 817.12], ["met5", 61.06, 757.12], ["met5", 2759.20, 757.12], ["met5", 61.06, 697.12], ["met5", 2759.20, 697.12], ["met5", 61.06, 637.12], ["met5", 2759.20, 637.12], ["met5", 61.06, 577.12], ["met5", 2759.20, 577.12], ["met5", 61.06, 517.12], ["met5", 2759.20, 517.12], ["met5", 61.06, 457.12], ["met5", 2759.20, 457.12], ["met5", 61.06, 397.12], ["met5", 2759.20, 397.12], ["met5", 61.06, 337.12], ["met5", 2759.20, 337.12], ["met5", 61.06, 277.12], ["met5", 2759.20, 277.12], ["met5", 61.06, 217.12], ["met5", 2759.20, 217.12], ["met5", 61.06, 157.12], ["met5", 2759.20, 157.12], ["met5", 61.06, 97.12], ["met5", 2759.20, 97.12]]
sources.vssd1 = [["met5", 61.06, 1807.12], ["met5", 2759.20, 1807.12], ["met5", 61.06, 1747.12], ["met5", 2759.20, 1747.12], ["met5", 61.06, 1687.12], ["met5", 2759.20, 1687.12], ["met5", 61.06, 1627.12], ["met5", 2759.20, 1627.12], ["met5", 61.06, 1567.12], ["met5", 2759.20, 1567.12], ["met5", 61.06, 1507.12], ["met5", 2759.20, 1507.12], ["met5", 61.06, 1447.12], ["met5", 2759.20, 1447.12], ["met5", 61.06, 1387.12], ["met5", 2759.20, 1387.12], ["met5", 61.06, 1327.12], ["met5", 2759.20, 1327.12], ["met5", 61.06, 1267.12], ["met5", 2759.20, 1267.12], ["met5", 61.06, 1207.12], ["met5", 2759.20, 1207.12], ["met5", 61.06, 1147.12], ["met5", 2759.20, 1147.12], ["met5", 61.06, 1087.12], ["met5", 2759.20, 1087.12], ["met5", 61.06, 1027.12], ["met5", 2759.20, 1027.12], ["met5", 61.06, 967.12], ["met5", 2759.20, 967.12], ["met5", 61.06, 907.12], ["met5", 2759.20, 907.12], ["met5", 61.06, 847.12], ["met5", 2759.20, 847.12], ["met5", 61.06, 787.12], ["met5", 2759.20, 787.12], ["met5", 61.06, 727.12], ["met5", 2759.20, 727.12], ["met5", 61.06, 667.12], ["met5", 2759.20, 667.12], ["met5", 61.06, 607.12], ["met5", 2759.20, 607.12], ["met5", 61.06, 547.12], ["met5", 2759.20, 547.12], ["met5", 61.06, 487.12], ["met5", 2759.20, 487.12], ["met5", 61.06, 427.12], ["met5", 2759.20, 427.12], ["met5", 61.06, 367.12], ["met5", 2759.20, 367.12], ["met5", 61.06, 307.12], ["met5", 2759.20, 307.12], ["met5", 61.06, 247.12], ["met5", 2759.20, 247.12], ["met5", 61.06, 187.12], ["met5", 2759.20, 187.12], ["met5", 61.06, 127.12], ["met5", 2759.20, 127.12], ["met5", 61.06, 67.12], ["met5", 2759.20, 67.12]]

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------

# Each patch brings back the failing case of one serious finding of the
# design review whose fix lies in the top's RTL
[[fault]]
patch = "tests/cases/faults/counter_read_bypass.patch"
fails = "bench:run/test=counters"

[[fault]]
patch = "tests/cases/faults/unframed_records.patch"
fails = "bench:run/test=framing"

[[fault]]
patch = "tests/cases/faults/disable_stops_records.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/faults/pass_during_clear.patch"
fails = "bench:run/test=registers"

# The two reset faults change no cycle of the bench, only which flops the
# raw reset pins reach, so they are judged on a netlist placed from the
# patched RTL. The copy lacks the lane's layout, so its views are taken as
# built (-o) rather than remade.
[[fault]]
patch = "tests/cases/faults/async_request_clear.patch"
build = "make top-place LAYOUT_THREADS=4 -o build/mte_lane/views/mte_lane.lef -o build/mte_lane/views/mte_lane_ss_100C_1v60.lib -o build/mte_lane/scan_chains.txt && cp build/mte_top/placed.def build/mte_top/final.def"
fails = "crossings:unlisted/func"

[[fault]]
patch = "tests/cases/faults/async_reset_assert.patch"
build = "make top-place LAYOUT_THREADS=4 -o build/mte_lane/views/mte_lane.lef -o build/mte_lane/views/mte_lane_ss_100C_1v60.lib -o build/mte_lane/scan_chains.txt && cp build/mte_top/placed.def build/mte_top/final.def"
fails = "crossings:unlisted/func"
