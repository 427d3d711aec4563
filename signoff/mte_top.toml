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
# Goals
# --------------------------------------------------------------------------

# The outline of 2,580 x 1,720 um (specification, section 13). The limits'
# goal of 5,301,600 um2 binds as well.
[[goal]]
figure = "die_area_um2"
max    = 4437600

# --------------------------------------------------------------------------
# Speed grade
# --------------------------------------------------------------------------

# The 100 MHz grade: both clocks tighter than the limits' 90 MHz periods
# (specification, Clocks, modes, gating and scan)
[[timing.clock]]
name      = ["clk_core"]
modes     = ["func"]
period_ns = 10.0
[[timing.clock]]
name      = ["clk_axi"]
modes     = ["func"]
period_ns = 20.0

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
sources.vccd1 = [["met5", 42.66, 1687.40], ["met5", 2537.48, 1687.40], ["met5", 42.66, 1627.40], ["met5", 2537.48, 1627.40], ["met5", 42.66, 1567.40], ["met5", 2537.48, 1567.40], ["met5", 42.66, 1507.40], ["met5", 2537.48, 1507.40], ["met5", 42.66, 1447.40], ["met5", 2537.48, 1447.40], ["met5", 42.66, 1387.40], ["met5", 2537.48, 1387.40], ["met5", 42.66, 1327.40], ["met5", 2537.48, 1327.40], ["met5", 42.66, 1267.40], ["met5", 2537.48, 1267.40], ["met5", 42.66, 1207.40], ["met5", 2537.48, 1207.40], ["met5", 42.66, 1147.40], ["met5", 2537.48, 1147.40], ["met5", 42.66, 1087.40], ["met5", 2537.48, 1087.40], ["met5", 42.66, 1027.40], ["met5", 2537.48, 1027.40], ["met5", 42.66, 967.40], ["met5", 2537.48, 967.40], ["met5", 42.66, 907.40], ["met5", 2537.48, 907.40], ["met5", 42.66, 847.40], ["met5", 2537.48, 847.40], ["met5", 42.66, 787.40], ["met5", 2537.48, 787.40], ["met5", 42.66, 727.40], ["met5", 2537.48, 727.40], ["met5", 42.66, 667.40], ["met5", 2537.48, 667.40], ["met5", 42.66, 607.40], ["met5", 2537.48, 607.40], ["met5", 42.66, 547.40], ["met5", 2537.48, 547.40], ["met5", 42.66, 487.40], ["met5", 2537.48, 487.40], ["met5", 42.66, 427.40], ["met5", 2537.48, 427.40], ["met5", 42.66, 367.40], ["met5", 2537.48, 367.40], ["met5", 42.66, 307.40], ["met5", 2537.48, 307.40], ["met5", 42.66, 247.40], ["met5", 2537.48, 247.40], ["met5", 42.66, 187.40], ["met5", 2537.48, 187.40], ["met5", 42.66, 127.40], ["met5", 2537.48, 127.40]]
sources.vssd1 = [["met5", 42.66, 1657.40], ["met5", 2537.48, 1657.40], ["met5", 42.66, 1597.40], ["met5", 2537.48, 1597.40], ["met5", 42.66, 1537.40], ["met5", 2537.48, 1537.40], ["met5", 42.66, 1477.40], ["met5", 2537.48, 1477.40], ["met5", 42.66, 1417.40], ["met5", 2537.48, 1417.40], ["met5", 42.66, 1357.40], ["met5", 2537.48, 1357.40], ["met5", 42.66, 1297.40], ["met5", 2537.48, 1297.40], ["met5", 42.66, 1237.40], ["met5", 2537.48, 1237.40], ["met5", 42.66, 1177.40], ["met5", 2537.48, 1177.40], ["met5", 42.66, 1117.40], ["met5", 2537.48, 1117.40], ["met5", 42.66, 1057.40], ["met5", 2537.48, 1057.40], ["met5", 42.66, 997.40], ["met5", 2537.48, 997.40], ["met5", 42.66, 937.40], ["met5", 2537.48, 937.40], ["met5", 42.66, 877.40], ["met5", 2537.48, 877.40], ["met5", 42.66, 817.40], ["met5", 2537.48, 817.40], ["met5", 42.66, 757.40], ["met5", 2537.48, 757.40], ["met5", 42.66, 697.40], ["met5", 2537.48, 697.40], ["met5", 42.66, 637.40], ["met5", 2537.48, 637.40], ["met5", 42.66, 577.40], ["met5", 2537.48, 577.40], ["met5", 42.66, 517.40], ["met5", 2537.48, 517.40], ["met5", 42.66, 457.40], ["met5", 2537.48, 457.40], ["met5", 42.66, 397.40], ["met5", 2537.48, 397.40], ["met5", 42.66, 337.40], ["met5", 2537.48, 337.40], ["met5", 42.66, 277.40], ["met5", 2537.48, 277.40], ["met5", 42.66, 217.40], ["met5", 2537.48, 217.40], ["met5", 42.66, 157.40], ["met5", 2537.48, 157.40], ["met5", 42.66, 97.40], ["met5", 2537.48, 97.40]]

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
build = "make top-place LAYOUT_THREADS=4 -o build/mte_lane/views/mte_lane.lef -o build/mte_lane/views/nominal/mte_lane_ss_100C_1v60.lib -o build/mte_lane/scan_chains.txt && cp build/mte_top/placed.def build/mte_top/final.def"
fails = "crossings:unlisted/func"

[[fault]]
patch = "tests/cases/faults/async_reset_assert.patch"
build = "make top-place LAYOUT_THREADS=4 -o build/mte_lane/views/mte_lane.lef -o build/mte_lane/views/nominal/mte_lane_ss_100C_1v60.lib -o build/mte_lane/scan_chains.txt && cp build/mte_top/placed.def build/mte_top/final.def"
fails = "crossings:unlisted/func"

# Each patch breaks one new term of release 1.5's register change
# (specification, section 16.1), and must fail the run that tests it

[[fault]]
# OVERFLOW takes ERROR's set condition, so orphan words and restarts set it
patch = "tests/cases/faults/overflow_set_by_any_error.patch"
fails = "bench:run/test=framing"

[[fault]]
# OVERFLOW is set only by a counted overflow, so none once ERRORS.OVERFLOW is 255
patch = "tests/cases/faults/overflow_not_set_saturated.patch"
fails = "bench:run/test=framing"

[[fault]]
# OVERFLOW is set a cycle after ERROR, so its irq term rises a cycle late
patch = "tests/cases/faults/overflow_set_late.patch"
fails = "bench:run/test=framing"

[[fault]]
# the W1C of OVERFLOW decodes bit 1, so clearing ERROR clears OVERFLOW too
patch = "tests/cases/faults/overflow_w1c_wrong_bit.patch"
fails = "bench:run/test=framing"

[[fault]]
# the W1C of OVERFLOW ignores the byte strobes
patch = "tests/cases/faults/overflow_w1c_strobe.patch"
fails = "bench:run/test=registers"

[[fault]]
# a W1C in the cycle of the overflow wins, so that overflow is lost
patch = "tests/cases/faults/overflow_clear_wins.patch"
fails = "bench:run/test=framing"

[[fault]]
# a CTRL write does not load IRQ_OVERFLOW_EN, so it stays 0
patch = "tests/cases/faults/overflow_enable_not_stored.patch"
fails = "bench:run/test=registers"

[[fault]]
# CTRL bit 3 reads zero while IRQ_OVERFLOW_EN is set
patch = "tests/cases/faults/overflow_enable_read_lost.patch"
fails = "bench:run/test=registers"

[[fault]]
# the irq register keeps release 1.4's two terms
patch = "tests/cases/faults/irq_overflow_term_lost.patch"
fails = "bench:run/test=framing"

[[fault]]
# IRQ_STATUS bit 2 reads zero while OVERFLOW is set
patch = "tests/cases/faults/overflow_read_bit_lost.patch"
fails = "bench:run/test=framing"

[[fault]]
# OVERFLOW is left out of the core reset and survives rst_core_n
patch = "tests/cases/faults/overflow_reset_lost.patch"
fails = "bench:run/test=reset_core"

[[fault]]
# IRQ_OVERFLOW_EN is left out of the core reset and survives rst_core_n
patch = "tests/cases/faults/overflow_enable_reset_lost.patch"
fails = "bench:run/test=reset_core"

# Each patch makes one fixed path a cycle longer with the SRAM port clocks
# gated. The bench times both paths on clk_core and fails either at the late
# event itself (specification, section 17.3).

[[fault]]
# the dispatcher's segment reaches the lanes through one more register
patch = "tests/cases/faults/segment_path_late.patch"
fails = "bench:run/test=geometry"

[[fault]]
# the lanes' results enter the hit merge through one more register
patch = "tests/cases/faults/counter_write_late.patch"
fails = "bench:run/test=geometry"

# The revision wrapper at release 1.6's value: ID must read 0x4D544504
# (specification, sections 15.6 and 19.8)
[[fault]]
patch = "tests/cases/faults/revision_0x03.patch"
fails = "bench:run/test=registers"

# Each patch loses counter writes. The lane checks' overdue timers run at
# every clk_core edge and must report the lost write within 10 edges of its
# result, however long no later access of its bank follows (specification,
# section 18.2). The checkers' bench is an extra bench, so the run is an own
# test on the patched RTL.
[[fault]]
# the hit merge drops the write of every bin whose bits 3:0 are 15
name    = "dropped_bin_15_writes"
patch   = "tests/cases/faults/dropped_bin_15_writes.patch"
command = "make check-timers-run TIMER_TEST=workload"
says    = "not written within 10 edges of a result"

[[fault]]
# the banks take no increment once the margin controller has left the
# counting pass, so the writes of a record's last results are lost
name    = "dropped_record_end_writes"
patch   = "tests/cases/faults/dropped_record_end_writes.patch"
command = "make check-timers-run TIMER_TEST=geometry"
says    = "not written within 10 edges of a result"
