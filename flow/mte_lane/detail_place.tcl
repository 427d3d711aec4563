# ==========================================================================
# detail_place.tcl : lane legal placement and placed timing
# ==========================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl

read_db build/mte_lane/repair.odb
read_sdc constraints/mte_lane.func.sdc
source flow/common/ideal_clock.tcl

set_routing_layers -signal met1-met4

# Port buffers stand at their pins and stay there. Each pin's net inside
# the lane then stays short, which keeps the top's nets into the lane within
# the antenna rule, since the top sees the lane's metal as its own.
set block   [ord::get_db_block]
set core_y  [[$block getCoreArea] yMin]
set pinned  {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {__buf_} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$port getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}] $core_y
    lappend pinned [$inst getName]
}
puts "mte_lane: [llength $pinned] port buffers at their pins"

detailed_placement
foreach name $pinned {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $pinned]
improve_placement

# The wire-length swaps can stretch a net past its limits, which are
# repaired once more on the legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage build/mte_lane/reports placed

write_db  build/mte_lane/placed.odb
write_def build/mte_lane/placed.def
