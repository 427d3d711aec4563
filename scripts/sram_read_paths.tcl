# ==========================================================================
# sram_read_paths.tcl : SRAM read and write paths, flat
# ==========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# --------------------------------------------------------------------------
# Worst path from each macro's read data
# --------------------------------------------------------------------------

set macros [get_cells * -filter "ref_name == $::env(SRAM_CELL)"]
if {![llength $macros]} {
    flat_fail "no instance of $::env(SRAM_CELL)"
}

set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-16s %-7s %9s %9s %9s  %s" macro pins launch data slack "far end"]
set worst 1e9
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
    foreach {label direction pattern} {dout0 from dout0* dout1 from dout1* inputs to *} {
        set pins [get_pins -quiet $macro/$pattern]
        if {$direction eq "to"} {
            set pins [get_pins -quiet $macro/* -filter "direction == input"]
        }
        if {![llength $pins]} {
            continue
        }
        set paths [find_timing_paths -$direction $pins -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            continue
        }
        set path    [lindex $paths 0]
        set slack   [get_property $path slack]
        set points  [get_property $path points]
        set launch  [get_property [lindex $points 0] arrival]
        set arrival [get_property $path arrival]
        set far     [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
        puts $report [format "%-16s %-7s %9.3f %9.3f %9.3f  %s" $macro $label $launch [expr {$arrival - $launch}] \
            $slack [get_full_name $far]]
        set worst [expr {min($worst, $slack)}]
        if {$direction eq "from"} {
            lappend timed $macro/$label
        }
    }
}
close $report

# Every macro has one read port in use at least
if {![info exists timed] || [llength [lsort -unique [lmap item $timed {file dirname $item}]]] != [llength $macros]} {
    flat_fail "a macro has no timed read path"
}
set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "sram paths $flat_name: worst slack %.3f ns, [llength $timed] read ports, $verdict" $worst]
exit [expr {$worst >= 0 ? 0 : 1}]
