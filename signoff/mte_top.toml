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

# The layout reads run-time copies of both abstracts with antenna gate
# areas on their input pins
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "mte_lane"
lef  = "build/mte_lane/views/mte_lane.antenna.lef"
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
build = "make top-place LAYOUT_THREADS=4 -o build/mte_lane/views/mte_lane.antenna.lef -o build/mte_lane/views/mte_lane_ss_100C_1v60.lib -o build/mte_lane/scan_chains.txt && cp build/mte_top/placed.def build/mte_top/final.def"
fails = "crossings:unlisted/func"

[[fault]]
patch = "tests/cases/faults/async_reset_assert.patch"
build = "make top-place LAYOUT_THREADS=4 -o build/mte_lane/views/mte_lane.antenna.lef -o build/mte_lane/views/mte_lane_ss_100C_1v60.lib -o build/mte_lane/scan_chains.txt && cp build/mte_top/placed.def build/mte_top/final.def"
fails = "crossings:unlisted/func"
