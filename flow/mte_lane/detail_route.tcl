# ==========================================================================
# detail_route.tcl : lane decaps and detailed routes
# ==========================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/decap.tcl

read_db build/mte_lane/global_route.odb
set ::clock_tree_built 1
read_sdc constraints/mte_lane.func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal met1-met4

# --------------------------------------------------------------------------
# Decoupling
# --------------------------------------------------------------------------

# Nine times the switched capacitance of the workload, which holds the
# supply within 10% while one cycle's charge is drawn (the specification,
# section 14)
insert_decaps 236 build/mte_lane/reports/decap.rpt
check_placement -verbose

# --------------------------------------------------------------------------
# Routes
# --------------------------------------------------------------------------

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc build/mte_lane/reports/route_drc.rpt

write_db build/mte_lane/routed.odb
