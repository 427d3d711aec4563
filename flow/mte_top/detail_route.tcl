# ==========================================================================
# detail_route.tcl : top decaps and detailed routes
# ==========================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/decap.tcl

read_db build/mte_top/global_route.odb
set ::clock_tree_built 1
read_sdc constraints/mte_top.func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal met1-met5

# --------------------------------------------------------------------------
# Decoupling
# --------------------------------------------------------------------------

# Nine times the switched capacitance of the workload, which holds the
# supply within 10% while one cycle's charge is drawn (the specification,
# section 14)
insert_decaps 1335 build/mte_top/reports/decap.rpt
check_placement -verbose

# --------------------------------------------------------------------------
# Routes
# --------------------------------------------------------------------------

detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
    -output_drc build/mte_top/reports/route_drc.rpt

write_db build/mte_top/routed.odb
