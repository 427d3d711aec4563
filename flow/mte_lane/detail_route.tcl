# ==========================================================================
# detail_route.tcl : lane detailed routes, fill and final views
# ==========================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl

read_db build/mte_lane/global_route.odb
set ::clock_tree_built 1
read_sdc constraints/mte_lane.func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal met1-met4

# --------------------------------------------------------------------------
# Routes
# --------------------------------------------------------------------------

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc build/mte_lane/reports/route_drc.rpt

check_antennas -report_file build/mte_lane/reports/antennas.rpt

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
write_db  build/mte_lane/final.odb
write_def build/mte_lane/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} \
    build/mte_lane/final.v

# --------------------------------------------------------------------------
# Timing on the routes
# --------------------------------------------------------------------------

# The slow rules of the kit, for a look at setup only. Sign-off and the
# timing models extract each corner with its own rules.
extract_parasitics -ext_model_file $::env(RCX_SLOW_RULES) -for_timing
report_stage build/mte_lane/reports routed
report_clock_stage build/mte_lane/reports routed
