# ==========================================================================
# cts.tcl : lane clock tree and timing repair on the tree
# ==========================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/clock_tree.tcl

read_db build/mte_lane/spares.odb
read_sdc constraints/mte_lane.func.sdc
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal met1-met4
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# One tree from the clock pin through every gate. Its skew is held to half
# of the lane's 0.3 ns, which leaves the rest for routing and for the top.
set small_gates [buffer_small_gates sky130_fd_sc_hd__clkbuf_4]
puts "mte_lane: $small_gates clock gates buffered ahead of the tree"

set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -buf_list $clock_buffers -root_buf sky130_fd_sc_hd__clkbuf_16 -max_skew 0.15

set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/mte_lane.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Setup and hold
# --------------------------------------------------------------------------

repair_timing -setup

# Hold is repaired at both corners with 0.1 ns in hand for the wires to come
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage build/mte_lane/reports cts
report_clock_stage build/mte_lane/reports cts

write_db build/mte_lane/cts.odb
