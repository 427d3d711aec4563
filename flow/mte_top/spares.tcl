# ==========================================================================
# spares.tcl : top spare clusters and revision cells
# ==========================================================================

source flow/common/setup.tcl
source flow/common/clock_tree.tcl
source flow/common/spares.tcl

read_db build/mte_top/placed.odb

set block    [ord::get_db_block]
set distance [dict get $spare_distance mte_top]

# --------------------------------------------------------------------------
# SRAM port gates
# --------------------------------------------------------------------------

# Each SRAM port's clock gate stands beside the macro's clock pin, just
# outside the halo on the pin's edge, before the spare clusters cover the
# logic. Placed by its enable logic, a gate on the macro's far side took
# the gated clock across the macro on met5, and the via down to the pin
# broke the antenna rule.
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set gap     [expr {round(14 * $microns)}]
foreach inst [$block getInsts] {
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
        continue
    }
    set pin {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in {clk0 clk1}} {
            set pin $iterm
        }
    }
    if {$pin eq ""} {
        continue
    }
    set macro  [[$pin getInst] getBBox]
    set box    [$pin getBBox]
    set x      [expr {([$box xMin] + [$box xMax]) / 2}]
    set y      [expr {([$box yMin] + [$box yMax]) / 2}]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set edges  [list \
        [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap - $width}] $y] \
        [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y] \
        [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap - $height}]] \
        [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] edge_gap place_x place_y
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    puts "mte_top: [$inst getName] beside [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
detailed_placement

# --------------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------------

# One cluster sits beside the held groups at the middle of the lane row,
# so that a fix on the lanes' port paths finds its spares nearest: south of
# them if the spine leaves room, else west or east of them
set held_x  {}
set held_y  {}
foreach inst [spare_held_cells $block] {
    if {[regexp {^u_(hit_merge\.(capture|result)|dispatcher\.out)_} [$inst getName]]} {
        lassign [spare_centre $inst] x y
        lappend held_x $x
        lappend held_y $y
    }
}
if {![llength $held_x]} {
    error "no held group found for the seed cluster"
}
set keepouts [spare_keepouts $block]
set west     [tcl::mathfunc::min {*}$held_x]
set east     [tcl::mathfunc::max {*}$held_x]
set south    [tcl::mathfunc::min {*}$held_y]
set north    [tcl::mathfunc::max {*}$held_y]
set seed     {}
for {set step 0} {$step <= 100 && ![llength $seed]} {incr step 2} {
    foreach {x y} [list [expr {($west + $east) / 2.0}] [expr {$south - $step}] \
                        [expr {$west - $step}] [expr {($south + $north) / 2.0}] \
                        [expr {$east + $step}] [expr {($south + $north) / 2.0}]] {
        if {[spare_clear $x $y $keepouts]} {
            set seed [list $x $y]
            break
        }
    }
}
if {![llength $seed]} {
    error "no room for the seed cluster beside the held groups"
}
lassign $seed seed_x seed_y

# A second seed sits beside the register block's read data and irq
# registers, where a register change finds its spares: the free place
# outside their box, grown by 10 um, nearest to the box's middle, within
# 100 um of it less the 20 um that repair may move a cell. Release 1.5's
# change outgrew the one cluster that it found near them. Three clusters
# among the registers, each within 80 um of some of them, pushed the read
# mux apart and its detoured nets missed setup by up to 1.7 ns.
set register_reach 100.0
set register_x {}
set register_y {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.(ack_rdata\\?\[[0-9]+\\?\]|irq)\$} [$inst getName]]} {
        lassign [spare_centre $inst] x y
        lappend register_x $x
        lappend register_y $y
    }
}
if {[llength $register_x] != 33} {
    error "found [llength $register_x] read data and irq registers, not 33"
}
set box_x0   [expr {[tcl::mathfunc::min {*}$register_x] - 10.0}]
set box_x1   [expr {[tcl::mathfunc::max {*}$register_x] + 10.0}]
set box_y0   [expr {[tcl::mathfunc::min {*}$register_y] - 10.0}]
set box_y1   [expr {[tcl::mathfunc::max {*}$register_y] + 10.0}]
set middle_x [expr {($box_x0 + $box_x1) / 2.0}]
set middle_y [expr {($box_y0 + $box_y1) / 2.0}]
set register_plan [expr {$register_reach - [dict get $spare_allowance mte_top]}]

# Where the registers spread so far that no clear place lies within the
# plan, the search goes on up to the whole reach, and the spare check on
# the final layout judges the distance that the cells then keep
proc register_candidate {middle_x middle_y box reach keepouts seed} {
    lassign $box box_x0 box_x1 box_y0 box_y1
    set best {}
    set best_distance inf
    for {set x [expr {10.0 * floor(($middle_x - $reach) / 10.0)}]} {$x <= $middle_x + $reach} {set x [expr {$x + 10.0}]} {
        for {set y [expr {10.0 * floor(($middle_y - $reach) / 10.0)}]} {$y <= $middle_y + $reach} {set y [expr {$y + 10.0}]} {
            if {$x > $box_x0 && $x < $box_x1 && $y > $box_y0 && $y < $box_y1} {
                continue
            }
            set gap [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
            if {$gap <= $reach && $gap < $best_distance && [spare_clear $x $y $keepouts]
                && [spare_apart [list $x $y] [list $seed]]} {
                set best [list $x $y]
                set best_distance $gap
            }
        }
    }
    list $best $best_distance
}
set box [list $box_x0 $box_x1 $box_y0 $box_y1]
lassign [register_candidate $middle_x $middle_y $box $register_plan $keepouts [list $seed_x $seed_y]] \
    register_seed register_distance
if {![llength $register_seed]} {
    lassign [register_candidate $middle_x $middle_y $box $register_reach $keepouts [list $seed_x $seed_y]] \
        register_seed register_distance
    if {[llength $register_seed]} {
        puts [format "mte_top: no clear place within %.0f um of the read data and irq registers' middle; the nearest lies %.1f um from it" \
            $register_plan $register_distance]
    }
}
if {![llength $register_seed]} {
    error "no free place within [format %.0f $register_reach] um of the read data and irq registers' middle"
}

set seeds [list [list $seed_x $seed_y] $register_seed]
puts [format "mte_top: register cluster at %.2f %.2f, %.1f um from the read data and irq registers' middle" \
          {*}$register_seed $register_distance]
set centres [spare_centres $block $distance 10.0 10.0 $seeds [dict get $spare_allowance mte_top]]

set record [open build/mte_top/spares.txt w]
puts $record "# Spare clusters of mte_top: number, centre x and y (um), clocks of its flops"
puts $record [format "# read data and irq registers of u_regs: middle %.2f %.2f, a cluster at %.2f %.2f" \
                  $middle_x $middle_y {*}$register_seed]
set number 0
foreach centre $centres {
    lassign $centre x y
    set domains [spare_domains $block $x $y $distance]
    spare_cluster $block mte_top $number $x $y $domains
    puts $record [format "cluster %d %.2f %.2f %s" $number $x $y [join $domains " "]]
    incr number
}
puts $record "clusters $number"
close $record

# The new cells join the supply nets
global_connect
puts "mte_top: $number spare clusters within [format %.0f $distance] um of every logic cell"

# --------------------------------------------------------------------------
# Revision cells
# --------------------------------------------------------------------------

# Each bit's tie cell goes beside the read mux gate that it drives, which
# keeps the wire that a metal change moves short
foreach inst [$block getInsts] {
    if {![string match {u_regs.u_revision.*} [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} {
                lappend loads [$other getInst]
            }
        }
    }
    if {[llength $loads] != 1} {
        error "[$inst getName] drives [llength $loads] cells, not one read mux gate"
    }
    set load [lindex $loads 0]
    lassign [$load getLocation] x y
    $inst setLocation [expr {$x + [[$load getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    puts "mte_top: [$inst getName] placed beside [$load getName]"
}

# The design's cells are legalized around the new ones
detailed_placement
check_placement -verbose

write_db build/mte_top/spares.odb
