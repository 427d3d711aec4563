# ==========================================================================
# global_place.tcl : lane global placement
# ==========================================================================

source flow/common/setup.tcl

read_db build/mte_lane/scan.odb
read_sdc constraints/mte_lane.func.sdc
source flow/common/ideal_clock.tcl

# scan_en is left free while placing, so that it gets a buffer tree and its
# paths to the scan flops and clock gates are timed with the functional ones
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal met1-met4

# Cells spread to a local density of 60%, a little above the lane's 50%,
# which keeps wires short and leaves room for the repair buffers
global_placement -timing_driven -density 0.60

write_db  build/mte_lane/global_place.odb
write_def build/mte_lane/global_place.def
