# ==========================================================================
# repair.tcl : lane buffering and timing repair before the tree
# ==========================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl

read_db build/mte_lane/stitch.odb
read_sdc constraints/mte_lane.func.sdc
source flow/common/ideal_clock.tcl

# scan_en is left free while placing, so that it gets a buffer tree and its
# paths to the scan flops and clock gates are timed with the functional ones
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal met1-met4
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Ports and electrical limits
# --------------------------------------------------------------------------

buffer_ports -inputs -outputs
repair_design

# --------------------------------------------------------------------------
# Setup
# --------------------------------------------------------------------------

repair_timing -setup

# Setup repair's new buffers can break the limits again
repair_design

report_stage build/mte_lane/reports repair
write_db build/mte_lane/repair.odb
