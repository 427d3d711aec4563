# ==========================================================================
# repair.tcl : top buffering and timing repair before the tree
# ==========================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl

read_db build/mte_top/stitch.odb
read_sdc constraints/mte_top.func.sdc
source flow/common/ideal_clock.tcl

# scan_en is left free while placing, so that it gets a buffer tree and its
# paths to the scan flops and clock gates are timed with the functional ones
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal met1-met5
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Ports and electrical limits
# --------------------------------------------------------------------------

# Nets into the lanes end on pins that the antenna repair cannot protect
# from inside, so long nets are cut at 500 um, which keeps their metal
# within the antenna rule
buffer_ports -inputs -outputs
repair_design -max_wire_length 500

# --------------------------------------------------------------------------
# Setup
# --------------------------------------------------------------------------

repair_timing -setup

# Setup repair's new buffers can break the limits again
repair_design

report_stage build/mte_top/reports repair
write_db build/mte_top/repair.odb
