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

# More seeds sit at the register block's read data and irq registers,
# where a register change finds its spares. Release 1.5's change outgrew
# the one cluster that it found within 100 um of them, and the registers
# spread over more than one cluster's reach.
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

# Seeds are added at free places near the registers until each register
# lies within the reach of one, less the allowance for cells that later
# repair moves, taking each time the place that covers the most
set register_plan [expr {$register_reach - [dict get $spare_allowance mte_top]}]
set box_x0 [expr {[tcl::mathfunc::min {*}$register_x] - $register_plan}]
set box_x1 [expr {[tcl::mathfunc::max {*}$register_x] + $register_plan}]
set box_y0 [expr {[tcl::mathfunc::min {*}$register_y] - $register_plan}]
set box_y1 [expr {[tcl::mathfunc::max {*}$register_y] + $register_plan}]
set candidates {}
for {set x [expr {10.0 * floor($box_x0 / 10.0)}]} {$x <= $box_x1} {set x [expr {$x + 10.0}]} {
    for {set y [expr {10.0 * floor($box_y0 / 10.0)}]} {$y <= $box_y1} {set y [expr {$y + 10.0}]} {
        if {[spare_clear $x $y $keepouts]} {
            lappend candidates [list $x $y]
        }
    }
}
set register_seeds {}
set uncovered {}
for {set i 0} {$i < [llength $register_x]} {incr i} {
    lappend uncovered $i
}
while {[llength $uncovered]} {
    set best {}
    set best_count 0
    set best_reach inf
    foreach candidate $candidates {
        lassign $candidate x y
        if {![spare_apart $candidate [concat [list [list $seed_x $seed_y]] $register_seeds]]} {
            continue
        }
        set count 0
        set reach 0.0
        foreach i $uncovered {
            set gap [expr {abs([lindex $register_x $i] - $x) + abs([lindex $register_y $i] - $y)}]
            if {$gap <= $register_plan} {
                incr count
                set reach [expr {max($reach, $gap)}]
            }
        }
        if {$count > $best_count || ($count == $best_count && $count > 0 && $reach < $best_reach)} {
            set best $candidate
            set best_count $count
            set best_reach $reach
        }
    }
    if {!$best_count} {
        error "[llength $uncovered] read data and irq registers lie beyond [format %.0f $register_plan] um of every free place"
    }
    lappend register_seeds $best
    set left {}
    foreach i $uncovered {
        if {abs([lindex $register_x $i] - [lindex $best 0]) + abs([lindex $register_y $i] - [lindex $best 1]) > $register_plan} {
            lappend left $i
        }
    }
    set uncovered $left
}

# Each register's distance to its nearest register seed
set register_distance 0.0
foreach rx $register_x ry $register_y {
    set nearest inf
    foreach seed $register_seeds {
        set nearest [expr {min($nearest, abs($rx - [lindex $seed 0]) + abs($ry - [lindex $seed 1]))}]
    }
    set register_distance [expr {max($register_distance, $nearest)}]
}

set seeds [concat [list [list $seed_x $seed_y]] $register_seeds]
puts [format "mte_top: %d register clusters, every read data and irq register within %.1f um of one" \
          [llength $register_seeds] $register_distance]
set centres [spare_centres $block $distance 10.0 10.0 $seeds [dict get $spare_allowance mte_top]]

set record [open build/mte_top/spares.txt w]
puts $record "# Spare clusters of mte_top: number, centre x and y (um), clocks of its flops"
set number 0
foreach centre $centres {
    lassign $centre x y
    set domains [spare_domains $block $x $y $distance]
    spare_cluster $block mte_top $number $x $y $domains
    puts $record [format "cluster %d %.2f %.2f %s" $number $x $y [join $domains " "]]
    incr number
}
puts $record [format "# read data and irq registers of u_regs: clusters seeded at %s, farthest %.1f um" \
                  [join [lmap seed $register_seeds {format "%.2f %.2f" {*}$seed}] ", "] $register_distance]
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
