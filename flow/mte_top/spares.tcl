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

# A second seed sits at the register block's read data and irq registers,
# where a register change finds its spares. Release 1.5's change outgrew
# the one cluster that it found within 100 um of them.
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

# The point of least largest Manhattan distance lies at the middle of the
# registers' spans along both diagonals
proc register_reach_at {x y xs ys} {
    set reach 0.0
    foreach rx $xs ry $ys {
        set reach [expr {max($reach, abs($rx - $x) + abs($ry - $y))}]
    }
    return $reach
}
set sums  [lmap x $register_x y $register_y {expr {$x + $y}}]
set diffs [lmap x $register_x y $register_y {expr {$x - $y}}]
set sum   [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
set diff  [expr {([tcl::mathfunc::min {*}$diffs] + [tcl::mathfunc::max {*}$diffs]) / 2.0}]
set middle_x [expr {($sum + $diff) / 2.0}]
set middle_y [expr {($sum - $diff) / 2.0}]

set register_seed {}
set register_distance inf
for {set dx -40} {$dx <= 40} {incr dx 2} {
    for {set dy -40} {$dy <= 40} {incr dy 2} {
        set x [expr {$middle_x + $dx}]
        set y [expr {$middle_y + $dy}]
        if {![spare_clear $x $y $keepouts]} {
            continue
        }
        set reach [register_reach_at $x $y $register_x $register_y]
        if {$reach < $register_distance} {
            set register_seed [list $x $y]
            set register_distance $reach
        }
    }
}
if {![llength $register_seed]} {
    error "no room for a spare cluster at the register block's read data registers"
}
if {$register_distance > $register_reach} {
    error [format "read data and irq registers up to %.1f um from their cluster, over %.0f um" $register_distance $register_reach]
}

set seeds [list [list $seed_x $seed_y] $register_seed]
puts [format "mte_top: register cluster at %.2f %.2f, read data and irq registers within %.1f um" \
          {*}$register_seed $register_distance]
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
puts $record [format "# read data and irq registers of u_regs: a cluster at %.2f %.2f, farthest %.1f um" \
                  {*}$register_seed $register_distance]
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
