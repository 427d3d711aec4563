# ==========================================================================
# eco_finish.tcl : spliced routes into the release database, and views
# ==========================================================================

source flow/common/setup.tcl

set folder $::env(ECO_FOLDER)
read_def $folder/spliced.def
set block [ord::get_db_block]

# Flags of the release's database that DEF does not carry
set channel [open $folder/attributes.txt]
set restored 0
while {[gets $channel line] >= 0} {
    lassign $line kind name
    switch -- $kind {
        dont_touch     { [$block findInst $name] setDoNotTouch 1 }
        firm           { [$block findInst $name] setPlacementStatus FIRM }
        net_dont_touch { [$block findNet $name] setDoNotTouch 1 }
        default        { error "eco finish: unknown attribute $line" }
    }
    incr restored
}
close $channel
puts "mte_top eco finish: $restored flags restored"

# --------------------------------------------------------------------------
# Changed nets: routed, their length and layers
# --------------------------------------------------------------------------

set shape  [odb::dbShape]
set layers [dict create]
set total  0
set channel [open $folder/changed_routes.txt w]
puts $channel "# net, routed length (um), layers of its wires and vias"
foreach name [split [string trim [exec cat $folder/changed_nets.txt]] "\n"] {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco finish: net $name has no wiring"
        }
        puts $channel [format "%-48s %9.1f  %s" $name 0.0 "(one pin, no wiring)"]
        continue
    }
    set used [dict create]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [[$shape getVia] getTechVia]
            }
            foreach box [$via getBoxes] {
                dict set used [[$box getTechLayer] getName] 1
            }
        } else {
            dict set used [[$shape getTechLayer] getName] 1
        }
    }
    set length [expr {[$wire getLength] / 1000.0}]
    set total  [expr {$total + $length}]
    foreach layer [dict keys $used] {
        dict set layers $layer 1
    }
    puts $channel [format "%-48s %9.1f  %s" $name $length [lsort [dict keys $used]]]
}
close $channel
puts [format "mte_top eco finish: %.1f um of new wiring on %s" $total [lsort [dict keys $layers]]]

# --------------------------------------------------------------------------
# Checks on the result
# --------------------------------------------------------------------------

set antennas [check_antennas -report_file $folder/antennas.rpt]
puts "mte_top eco finish: $antennas antenna violations"
check_placement -verbose

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_db  $folder/final.odb
write_def $folder/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
    $folder/final.v
if {$antennas > 0} {
    error "eco finish: $antennas antenna violations on the changed nets"
}
