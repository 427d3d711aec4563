# ==========================================================================
# detail_place.tcl : top legal placement and placed timing
# ==========================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl

read_db build/mte_top/repair.odb
read_sdc constraints/mte_top.func.sdc
source flow/common/ideal_clock.tcl

set_routing_layers -signal met1-met5

detailed_placement
improve_placement

# The wire-length swaps can stretch a net past its limits, which are
# repaired once more on the legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage build/mte_top/reports placed

write_db  build/mte_top/placed.odb
write_def build/mte_top/placed.def
