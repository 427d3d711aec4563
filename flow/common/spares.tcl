# ==========================================================================
# spares.tcl : spare clusters placed by query and tied off
# ==========================================================================

source flow/common/spare_plan.tcl

# --------------------------------------------------------------------------
# Logic and keep-outs
# --------------------------------------------------------------------------

proc spare_is_physical {master} {
    regexp {__(tapvpwrvgnd|decap|fill|diode)} [$master getName]
}

# Buffers, inverters, delay cells and ties carry wires and constants, not
# logic. A fix connects to the gates and flops around them.
proc spare_is_wire {master} {
    regexp {__(buf|inv|clkbuf|clkinv|bufinv|bufbuf|dlygate|clkdlybuf|dlymetal|conb)} [$master getName]
}

# Placed cells that carry logic, spares left out
proc spare_logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [spare_is_physical $master] || [spare_is_wire $master]
            || [string match spare_* [$inst getName]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Boxes (um) where no cluster centre may lie: macros, rows of hardened
# blocks with their channels, and the held groups
proc spare_keepouts {block} {
    set boxes  {}
    set margin [expr {$::spare_macro_margin + $::spare_half_size}]
    set rows   {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {[lsearch -exact $::spare_row_macros [$master getName]] >= 0} {
            dict lappend rows [lindex $box 1] $box
        }
        lassign $box x0 y0 x1 y1
        lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    dict for {row_y row} $rows {
        set x0 [tcl::mathfunc::min {*}[lmap box $row {lindex $box 0}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $row {lindex $box 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $row {lindex $box 3}]]
        lappend boxes [list [expr {$x0 - $margin}] [expr {$row_y - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }

    set margin [expr {$::spare_held_margin + $::spare_half_size + $::spare_held_slack}]
    foreach inst [spare_held_cells $block] {
        set box [$inst getBBox]
        lappend boxes [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
                            [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
    }
    return $boxes
}

# The held groups, the core reset synchronizer and the flop below each
# lane's seg_ready pin
proc spare_held_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        foreach pattern $::spare_held_cells {
            if {[regexp $pattern [$inst getName]]} {
                lappend cells $inst
                break
            }
        }
    }
    foreach lane [$block getInsts] {
        if {![[$lane getMaster] isBlock]} {
            continue
        }
        set pin [$lane findITerm seg_ready]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend cells [$iterm getInst]
            }
        }
    }
    return $cells
}

# --------------------------------------------------------------------------
# Cluster centres
# --------------------------------------------------------------------------

# Bins (keys "i,j") whose centres lie within a Manhattan reach of a point
proc spare_reached {cx cy reach grid} {
    lassign $grid x0 y0 bin
    upvar 1 bins bins
    set keys {}
    set i0 [expr {int(floor(($cx - $reach - $x0) / $bin))}]
    set i1 [expr {int(floor(($cx + $reach - $x0) / $bin))}]
    set j0 [expr {int(floor(($cy - $reach - $y0) / $bin))}]
    set j1 [expr {int(floor(($cy + $reach - $y0) / $bin))}]
    for {set i $i0} {$i <= $i1} {incr i} {
        set dx [expr {abs($x0 + ($i + 0.5) * $bin - $cx)}]
        for {set j $j0} {$j <= $j1} {incr j} {
            if {![info exists bins($i,$j)]} {
                continue
            }
            if {$dx + abs($y0 + ($j + 0.5) * $bin - $cy) <= $reach} {
                lappend keys "$i,$j"
            }
        }
    }
    return $keys
}

# A centre at least the spacing (Manhattan) from every chosen centre
proc spare_apart {point chosen} {
    lassign $point x y
    foreach centre $chosen {
        if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) < $::spare_spacing} {
            return 0
        }
    }
    return 1
}

proc spare_clear {x y keepouts} {
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            return 0
        }
    }
    return 1
}

# Logic is counted in bins. A bin is reached from a centre when its own
# centre lies within the Manhattan distance, less the bin's Manhattan half
# diagonal and the level's allowance for cells that move later.
# Each cover starts from the seeds and a diamond lattice at one of eight
# offsets, or from the seeds alone, and the candidate centre that reaches
# the most bins not yet reached is then added until none is left. Centres other than seeds that the others make
# redundant are dropped, latest first. The smallest cover is kept.
proc spare_centres {block distance pitch bin seeds allowance} {
    set reach [expr {$distance - $bin - $allowance}]

    set core [$block getCoreArea]
    set x0 [um [$core xMin]]
    set y0 [um [$core yMin]]
    set x1 [um [$core xMax]]
    set y1 [um [$core yMax]]
    set grid [list $x0 $y0 $bin]

    # A cell that global placement left over a macro is counted at the
    # nearest edge of the macro's halo, where legalization will put it
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[um [$box xMin]] - $::spare_macro_margin}] [expr {[um [$box yMin]] - $::spare_macro_margin}] \
                                 [expr {[um [$box xMax]] + $::spare_macro_margin}] [expr {[um [$box yMax]] + $::spare_macro_margin}]]
        }
    }
    array set bins {}
    foreach inst [spare_logic_cells $block] {
        lassign [spare_centre $inst] x y
        foreach box $macros {
            lassign $box bx0 by0 bx1 by1
            if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                set edges {}
                foreach {gap edge_x edge_y} [list [expr {$x - $bx0}] $bx0 $y [expr {$bx1 - $x}] $bx1 $y \
                                                  [expr {$y - $by0}] $x $by0 [expr {$by1 - $y}] $x $by1] {
                    if {$edge_x > $x0 + $::spare_edge_margin && $edge_x < $x1 - $::spare_edge_margin
                        && $edge_y > $y0 + $::spare_edge_margin && $edge_y < $y1 - $::spare_edge_margin} {
                        lappend edges [list $gap $edge_x $edge_y]
                    }
                }
                lassign [lindex [lsort -real -index 0 $edges] 0] gap x y
            }
        }
        incr bins([expr {int(floor(($x - $x0) / $bin))}],[expr {int(floor(($y - $y0) / $bin))}])
    }

    # Candidates on their grid, clear of the keep-outs and the core's edge
    set keepouts   [spare_keepouts $block]
    set inset      [expr {$::spare_edge_margin + $::spare_half_size}]
    set candidates {}
    for {set cx [expr {$x0 + $inset}]} {$cx <= $x1 - $inset} {set cx [expr {$cx + $pitch}]} {
        for {set cy [expr {$y0 + $inset}]} {$cy <= $y1 - $inset} {set cy [expr {$cy + $pitch}]} {
            if {[spare_clear $cx $cy $keepouts]} {
                lappend candidates [list $cx $cy [spare_reached $cx $cy $reach $grid]]
            }
        }
    }
    array set reached_by {}
    foreach key [array names bins] {
        set reached_by($key) {}
    }
    set index 0
    foreach candidate $candidates {
        foreach key [lindex $candidate 2] {
            lappend reached_by($key) $index
        }
        incr index
    }

    set open 0
    foreach key [array names bins] {
        if {![llength $reached_by($key)]} {
            incr open
        }
    }
    if {$open} {
        error "$open logic bins lie beyond every allowed centre"
    }

    # Starts: the lattices, then none
    set starts {}
    foreach fraction_x {0.0 0.25 0.5 0.75} {
        foreach fraction_y {0.0 0.5} {
            set points {}
            set row 0
            for {set y [expr {$y0 + $fraction_y * $reach}]} {$y < $y1 + $reach} {set y [expr {$y + $reach}]} {
                set shift [expr {($row % 2) * $reach}]
                for {set x [expr {$x0 + $fraction_x * 2 * $reach + $shift - 2 * $reach}]} {$x < $x1 + 2 * $reach} {set x [expr {$x + 2 * $reach}]} {
                    set px [expr {min(max($x, $x0 + $inset), $x1 - $inset)}]
                    set py [expr {min(max($y, $y0 + $inset), $y1 - $inset)}]
                    if {[spare_clear $px $py $keepouts] && [lsearch -exact $points [list $px $py]] < 0} {
                        lappend points [list $px $py]
                    }
                }
                incr row
            }
            lappend starts $points
        }
    }
    lappend starts {}

    set best {}
    foreach start $starts {
        set chosen {}
        array unset covered
        array set covered {}
        foreach point [concat $seeds $start] {
            lassign $point px py
            set seed [expr {[lsearch -exact $seeds $point] >= 0}]
            if {!$seed && ![spare_apart $point $chosen]} {
                continue
            }
            set keys [spare_reached $px $py $reach $grid]
            if {[llength $keys] || $seed} {
                lappend chosen [list $px $py $keys]
                foreach key $keys {
                    set covered($key) 1
                }
            }
        }

        # Greedy fill from the candidates
        array unset gain
        array set gain {}
        foreach key [array names bins] {
            if {![info exists covered($key)]} {
                foreach index $reached_by($key) {
                    incr gain($index)
                }
            }
        }
        while {1} {
            set pick -1
            set most 0
            foreach index [lsort -integer [array names gain]] {
                if {$gain($index) > $most && [spare_apart [lindex $candidates $index] $chosen]} {
                    set most $gain($index)
                    set pick $index
                }
            }
            if {$pick < 0} {
                break
            }
            lappend chosen [lindex $candidates $pick]
            foreach key [lindex $candidates $pick 2] {
                if {[info exists covered($key)]} {
                    continue
                }
                set covered($key) 1
                foreach index $reached_by($key) {
                    incr gain($index) -1
                }
            }
        }

        # A start whose spacing leaves a bin unreached is not used
        if {[array size covered] < [array size bins]} {
            continue
        }

        # Redundant centres
        array unset times
        array set times {}
        foreach centre $chosen {
            foreach key [lindex $centre 2] {
                incr times($key)
            }
        }
        set kept {}
        set count [llength $chosen]
        foreach centre [lreverse $chosen] {
            incr count -1
            set needed [expr {$count < [llength $seeds]}]
            foreach key [lindex $centre 2] {
                if {$times($key) == 1} {
                    set needed 1
                    break
                }
            }
            if {$needed} {
                set kept [linsert $kept 0 [lrange $centre 0 1]]
            } else {
                foreach key [lindex $centre 2] {
                    incr times($key) -1
                }
            }
        }
        if {![llength $best] || [llength $kept] < [llength $best]} {
            set best $kept
        }
    }
    if {![llength $best]} {
        error "no cover reaches every logic bin with centres $::spare_spacing um apart"
    }
    return $best
}

# --------------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------------

# Clock ports of the flops within the distance, most flops first. The
# nearest flop's clock serves where none is within it.
proc spare_domains {block x y distance} {
    set counts {}
    set nearest 1e12
    set nearest_port ""
    foreach inst [$block getInsts] {
        if {![regexp {__sdf} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [spare_centre $inst] fx fy
        set far [expr {abs($fx - $x) + abs($fy - $y)}]
        set port [clock_source_port [$inst findITerm CLK]]
        if {$port eq ""} {
            continue
        }
        if {$far <= $distance} {
            dict incr counts $port
        }
        if {$far < $nearest} {
            set nearest $far
            set nearest_port $port
        }
    }
    if {![dict size $counts]} {
        return [list $nearest_port]
    }
    set ranked {}
    dict for {port count} $counts {
        lappend ranked [list $port $count]
    }
    lmap item [lsort -integer -decreasing -index 1 [lsort -index 0 $ranked]] {lindex $item 0}
}

# Row whose origin lies nearest to y (um)
proc spare_row {block y} {
    set best ""
    set nearest 1e9
    foreach row [$block getRows] {
        set row_y [um [lindex [$row getOrigin] 1]]
        if {abs($row_y - $y) < $nearest} {
            set nearest [expr {abs($row_y - $y)}]
            set best $row
        }
    }
    if {![llength $best]} {
        error "no cover reaches every logic bin with centres $::spare_spacing um apart"
    }
    return $best
}

# One cluster: its cells on free sites of six rows about the centre, held
# there (FIRM) while the design's cells are legalized around them, each
# input on a LO output of its ties, flops on the clocks given
proc spare_cluster {block level number x y domains} {
    set db      [ord::get_db]
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    set site    [expr {round(0.46 * $microns)}]

    set cells {}
    foreach {name count} [dict get $::spare_cells $level] {
        for {set copy 0} {$copy < $count} {incr copy} {
            set short [regsub {^sky130_fd_sc_hd__} $name {}]
            lappend cells [list spare_${number}_${short}_$copy $name [[$db findMaster $name] getWidth]]
        }
    }
    for {set copy 0} {$copy < [dict get $::spare_ties $level]} {incr copy} {
        lappend cells [list spare_${number}_tie_$copy $::spare_tie [[$db findMaster $::spare_tie] getWidth]]
    }

    # Widest first, each to the row that is least full
    set rows  {{} {} {} {} {} {}}
    set width {0 0 0 0 0 0}
    foreach cell [lsort -integer -decreasing -index 2 [lsort -index 0 $cells]] {
        set row 0
        for {set index 1} {$index < 6} {incr index} {
            if {[lindex $width $index] < [lindex $width $row]} {
                set row $index
            }
        }
        lset rows $row [concat [lindex $rows $row] [list $cell]]
        lset width $row [expr {[lindex $width $row] + [lindex $cell 2] + 2 * $site}]
    }

    set placed {}
    for {set index 0} {$index < 6} {incr index} {
        set row    [spare_row $block [expr {$y + ($index - 2.5) * 2.72}]]
        set row_x  [lindex [$row getOrigin] 0]
        set row_y  [lindex [$row getOrigin] 1]
        set centre [expr {round($x * $microns)}]

        # Fixed cells on the row nearby (taps and other clusters), and
        # macros with their halos
        set taken {}
        set halo  [expr {round($::spare_macro_margin * $microns)}]
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
                continue
            }
            set box   [$inst getBBox]
            set extra [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
            if {[$box yMin] - $extra <= $row_y && [$box yMax] + $extra > $row_y
                && [$box xMax] + $extra > $centre - 80 * $microns && [$box xMin] - $extra < $centre + 80 * $microns} {
                lappend taken [list [expr {[$box xMin] - $extra - $site}] [expr {[$box xMax] + $extra + $site}]]
            }
        }
        set taken [lsort -integer -index 0 $taken]

        set left [expr {$row_x + round(($centre - [lindex $width $index] / 2 - $row_x) / double($site)) * $site}]
        foreach cell [lindex $rows $index] {
            lassign $cell name master_name cell_width
            set moved 1
            while {$moved} {
                set moved 0
                foreach span $taken {
                    lassign $span low high
                    if {$left < $high && $left + $cell_width > $low} {
                        set left [expr {$row_x + int(ceil(($high - $row_x) / double($site))) * $site}]
                        set moved 1
                    }
                }
            }
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            lappend taken [list [expr {$left - $site}] [expr {$left + $cell_width + $site}]]
            set left [expr {$left + $cell_width + 2 * $site}]
            lappend placed $inst
        }
    }

    # Ties and clocks
    set ties   {}
    set inputs {}
    set flop   0
    foreach inst $placed {
        if {[[$inst getMaster] getName] eq $::spare_tie} {
            lappend ties $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set domain [lindex $domains [expr {min($flop, [llength $domains] - 1)}]]
                $iterm connect [[$block findBTerm $domain] getNet]
                incr flop
                continue
            }
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL ANALOG}} {
                continue
            }
            lappend inputs $iterm
        }
    }
    set ties [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties]
    set used 0
    foreach iterm $inputs {
        set tie [lindex $ties [expr {$used / $::spare_tie_fanout}]]
        if {$tie eq ""} {
            error "spare cluster $number has more inputs than its ties take"
        }
        set lo  [$tie findITerm LO]
        set net [$lo getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$tie getName]_lo"]
            $lo connect $net
        }
        $iterm connect $net
        incr used
    }

    # Gates, diodes and ties stay as placed through every repair. Flops stay
    # free for the tree builder, and no repair removes a flop.
    foreach inst $placed {
        if {![regexp {__sdf} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    return $placed
}
