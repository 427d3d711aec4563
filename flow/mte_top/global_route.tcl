# ==========================================================================
# global_route.tcl : top global routes, repair on them and antennas
# ==========================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/macro_pins.tcl

read_db build/mte_top/cts.odb
set ::clock_tree_built 1
read_sdc constraints/mte_top.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set_routing_layers -signal met1-met5

# --------------------------------------------------------------------------
# Routes
# --------------------------------------------------------------------------

# The lower layers keep a larger share of their tracks free than the stock
# 0.2, because met1 holds the rails and most cell pins. Routes then leave
# the detailed router little to untangle.
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15

global_route -congestion_report_file build/mte_top/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage build/mte_top/reports routed_globally

# --------------------------------------------------------------------------
# Repair on the routes
# --------------------------------------------------------------------------

# Limits keep a margin for the extracted wires, which load a net more
# than the global routes foretell. The load margin is wide: the flow's
# libraries set each load limit to the driver's EM load, and the routed
# wires of the top's long data nets add couplings that the EM check counts
# twice, so nets split here, ahead of timing repair, rather than on the
# routed database behind it.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 30
repair_timing -setup
repair_timing -hold -hold_margin 0.1
set pin_buffers [buffer_far_macro_pins sky130_sram_* sky130_fd_sc_hd__buf_2]
puts "mte_top: [llength $pin_buffers] SRAM pins driven from across their macro buffered"
detailed_placement
global_route -end_incremental

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# A margin of 30% below the allowed ratios leaves room for the detailed
# routes, which run longer than the global ones
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas -report_file build/mte_top/reports/antennas_global.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage build/mte_top/reports global_route
report_clock_stage build/mte_top/reports global_route

write_db build/mte_top/global_route.odb
