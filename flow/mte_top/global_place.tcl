# ==========================================================================
# global_place.tcl : top global placement
# ==========================================================================

source flow/common/setup.tcl

read_db build/mte_top/scan.odb
read_sdc constraints/mte_top.func.sdc
source flow/common/ideal_clock.tcl

# scan_en is left free while placing, so that it gets a buffer tree and its
# paths to the scan flops and clock gates are timed with the functional ones
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal met1-met5

# Unit regions are a study of the floorplan (FENCES = 1). The built top
# leaves the units free: placed by timing, they gave more slack and shorter
# wires than in fixed regions.
source flow/mte_top/unit_regions.tcl
if {$::env(FENCES)} {
    build_unit_regions [ord::get_db_block]
}

# Cells spread to a local density of 60% only, so that the top's logic stays
# gathered near the macro pins and ports that it serves
global_placement -timing_driven -density 0.60

write_db  build/mte_top/global_place.odb
write_def build/mte_top/global_place.def
