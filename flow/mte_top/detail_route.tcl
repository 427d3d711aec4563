# ==========================================================================
# detail_route.tcl : top detailed routes, fill and final views
# ==========================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl

read_db build/mte_top/global_route.odb
set ::clock_tree_built 1
read_sdc constraints/mte_top.func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal met1-met5

# --------------------------------------------------------------------------
# Routes
# --------------------------------------------------------------------------

detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
    -output_drc build/mte_top/reports/route_drc.rpt

check_antennas -report_file build/mte_top/reports/antennas.rpt

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Plain fill only: decap cells placed after routing can break spacing to
# the wires above them
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db  build/mte_top/final.odb
write_def build/mte_top/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} \
    build/mte_top/final.v

# --------------------------------------------------------------------------
# Timing on the routes
# --------------------------------------------------------------------------

# The slow rules of the kit, for a look at setup only. Sign-off and the
# timing models extract each corner with its own rules.
extract_parasitics -ext_model_file $::env(RCX_SLOW_RULES) -for_timing
report_stage build/mte_top/reports routed
report_clock_stage build/mte_top/reports routed
