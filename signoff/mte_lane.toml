# ==========================================================================
# mte_lane.toml : sign-off configuration of the lane partition
# ==========================================================================

include = "signoff/mte_lane.limits.toml"
design  = "designs/mte_lane.json"
patience = 2

# --------------------------------------------------------------------------
# Build results
# --------------------------------------------------------------------------

[files]
synth = "build/mte_lane/synth.v"
def   = "build/mte_lane/final.def"
gds   = "build/mte_lane/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mte_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mte_lane.shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# One set for all four placements: the spine's registers launch and capture
# every lane port, so the top keeps the rest of each cycle for the wires
[[timing.port]]
name      = ["seg_*", "vtx_*"]
modes     = ["func"]
input_ns  = [0.5, 6.0]
[[timing.port]]
name      = ["seg_ready", "hit_*"]
modes     = ["func"]
output_ns = [0.5, 6.5]
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.5, 4.0]
[[timing.port]]
name      = ["scan_en", "scan_mode", "scan_in*"]
modes     = ["func"]
input_ns  = [0.5, 6.0]
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.5, 6.5]

# Shift runs at 50 ns: half the period on each side of every port
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.5, 25.0]
output_ns = [0.5, 25.0]

[[timing.port]]
name      = ["*"]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# --------------------------------------------------------------------------
# Inserted test logic
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the lane's reset comes synchronized from the top, so it has no synchronizer for scan_mode to bypass; the port is kept so that the lane's scan ports match the plan's port list"

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------

# Each patch brings back the failing case of one serious finding of the
# design review whose fix lies in the lane's RTL
[[fault]]
patch = "tests/cases/faults/collinear_crossing.patch"
fails = "bench:run/test=geometry"

[[fault]]
patch = "tests/cases/faults/late_lane_ready.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/faults/inside_sign_test.patch"
fails = "bench:run/test=geometry"
