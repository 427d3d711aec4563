# ==========================================================================
# views.tcl : lane timing model at one corner
# ==========================================================================

source flow/common/setup.tcl

read_db build/mte_lane/placed.odb
read_sdc build/mte_lane/views/mte_lane.func.sdc
source flow/common/ideal_clock.tcl

set_routing_layers -signal met1-met4
estimate_parasitics -placement

set corner $::env(CORNER)
write_timing_model -library_name mte_lane_$corner -cell_name mte_lane \
    build/mte_lane/views/mte_lane_$corner.lib
