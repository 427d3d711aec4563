# ==========================================================================
# macro_pins.tcl : buffers at macro pins driven from across the macro
# ==========================================================================

# A macro pin whose driver does not lie on the pin's side of the macro, or
# lies over 80 um from it, is reached over the macro or along its edge,
# where no diode or bridge can be placed near the pin, and the antenna rule
# breaks in the GDS: from beyond the far side (R18, R19), from above a
# corner with 100 um of met4 down the macro's side, and along the pin's own
# edge over 340 um (R26). The router's own check passes them. A buffer
# beside the pin ends that long wire on a cell in the rows, where the
# antenna repair can protect it. Returns the new buffers. With names, only
# pins on those nets are buffered.
proc buffer_far_macro_pins {master_pattern cell {names {}}} {
    set block  [ord::get_db_block]
    set space  [ord::microns_to_dbu 8]
    set reach  [ord::microns_to_dbu 80]
    set added  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match $master_pattern [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[llength $names] && [lsearch -exact $names [$net getName]] < 0} {
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [[$driver getMaster] isBlock] || [string match *conb* [[$driver getMaster] getName]]} {
                continue
            }

            # The macro edge nearest to the pin, and whether the driver lies
            # off that edge's side
            set pin   [$iterm getBBox]
            set x     [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y     [expr {([$pin yMin] + [$pin yMax]) / 2}]
            lassign [$driver getLocation] driver_x driver_y
            set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                           [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
            set edge  [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
            switch $edge {
                west  { set across [expr {$driver_x > [$box xMin]}]; set x [expr {[$box xMin] - $space}] }
                east  { set across [expr {$driver_x < [$box xMax]}]; set x [expr {[$box xMax] + $space}] }
                south { set across [expr {$driver_y > [$box yMin]}]; set y [expr {[$box yMin] - $space}] }
                north { set across [expr {$driver_y < [$box yMax]}]; set y [expr {[$box yMax] + $space}] }
            }
            set far [expr {abs($driver_x - $x) + abs($driver_y - $y) > $reach}]
            if {!$across && !$far} {
                continue
            }
            set load [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            lappend added [insert_buffer -buffer_cell $cell -load_pins $load \
                               -location [list [expr {double($x) / [ord::microns_to_dbu 1]}] \
                                               [expr {double($y) / [ord::microns_to_dbu 1]}]] \
                               -buffer_name macro_pin -net_name macro_pin]
        }
    }
    return $added
}
