# ==========================================================================
# clock_tree.tcl : clock sources, gate buffers, trunks and taps
# ==========================================================================

# Database units to microns
proc um {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# The clock port behind a clock pin, found through clock gates, buffers and
# inverters
proc clock_source_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set iterm $input
    }
    return ""
}

# --------------------------------------------------------------------------
# Gates
# --------------------------------------------------------------------------

# The tree builder leaves a gate of ten registers or fewer driving them
# straight, which sign-off takes for a missing tree. Each such gate gets one
# clock buffer ahead of the tree, which then balances it with the rest.
proc buffer_small_gates {buffer} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {[llength [$net getITerms]] > 11} {
            continue
        }
        set name [regsub -all {\W+} [$inst getName] _]
        insert_buffer -net [$net getName] -buffer_cell $buffer \
            -buffer_name clkbuf_${name} -net_name clknet_${name}
        incr added
    }
    return $added
}

proc gated_clock_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
    return $nets
}

# --------------------------------------------------------------------------
# Trunks
# --------------------------------------------------------------------------

# A clock buffer placed at x y (um), driven from a net, with a net of its
# own named after it. The trunk keeps it as placed, apart from legalizing.
proc trunk_buffer {name master x y input} {
    set block   [ord::get_db_block]
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc trunk_net {inst} {
    [$inst findITerm X] getNet
}

# Buffers at most step um apart on a straight run from x0 y0 to x1 y1, the
# first one step from the start and the last at the end. With at_start, a
# first buffer stands at the start too; with open_end, none stands at the
# end, which the last buffer's net reaches for loads that stand there.
# Returns the buffers in order, each with its place.
proc trunk_run {prefix master input x0 y0 x1 y1 step {at_start 0} {open_end 0}} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / $step)))}]
    set run    {}
    if {$at_start} {
        set inst [trunk_buffer ${prefix}_0 $master $x0 $y0 $input]
        lappend run [list $inst $x0 $y0]
        set input [trunk_net $inst]
    }
    for {set i 1} {$i <= $count - $open_end} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
        set inst [trunk_buffer ${prefix}_$i $master $x $y $input]
        lappend run [list $inst $x $y]
        set input [trunk_net $inst]
    }
    if {![llength $run]} {
        error "trunk_run $prefix: an open run of one step has no buffer"
    }
    return $run
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# Sinks of a net, as {iterm x y} at the pin, without the drivers
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        lappend sinks [list $iterm [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                                   [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    }
    return $sinks
}

# Sinks gathered in squares of size um. A square with fewer than least
# sinks joins the nearest larger one. Returns a list of groups.
proc sink_groups {sinks size least} {
    set squares {}
    foreach sink $sinks {
        lassign $sink iterm x y
        dict lappend squares "[expr {int($x / $size)}] [expr {int($y / $size)}]" $sink
    }

    set large {}
    set small {}
    dict for {key members} $squares {
        if {[llength $members] >= $least} {
            lappend large $members
        } else {
            lappend small $members
        }
    }
    if {![llength $large]} {
        return [list [concat {*}$small]]
    }
    foreach members $small {
        lassign [sink_centre $members] x y
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $large]} {incr i} {
            lassign [sink_centre [lindex $large $i]] gx gy
            set distance [expr {abs($gx - $x) + abs($gy - $y)}]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        lset large $best [concat [lindex $large $best] $members]
    }
    return $large
}

proc sink_centre {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign $sink iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

# The trunk buffer nearest to x y, of a list of {inst x y}
proc nearest_node {nodes x y} {
    set best ""
    set best_distance inf
    foreach node $nodes {
        lassign $node inst nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# A tap buffer at the centre of a group that takes over the group's sinks.
# It is fed by a branch buffer beside the nearest trunk node, so that each
# long branch wire has a driver of its own. The branch buffers of a node
# hang on a feeder beside it, so that the trunk net carries one input for
# all of them. A direct tap, near its node, hangs on the node's net.
proc node_feeder {node} {
    global trunk_feeders
    if {![info exists trunk_feeders($node)]} {
        set box [$node getBBox]
        set trunk_feeders($node) [trunk_buffer [$node getName]_feed sky130_fd_sc_hd__clkbuf_16 \
            [um [$box xMin]] [um [$box yMin]] [trunk_net $node]]
    }
    return $trunk_feeders($node)
}

proc group_tap {name master nodes group {direct 0}} {
    lassign [sink_centre $group] x y
    if {$direct} {
        set input [trunk_net [nearest_node $nodes $x $y]]
    } else {
        set feed   [node_feeder [nearest_node $nodes $x $y]]
        set box    [$feed getBBox]
        set branch [trunk_buffer ${name}_branch sky130_fd_sc_hd__clkbuf_8 [um [$box xMin]] [um [$box yMin]] \
            [trunk_net $feed]]
        set input  [trunk_net $branch]
    }
    set tap    [trunk_buffer $name $master $x $y $input]
    set net    [trunk_net $tap]
    foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    return $tap
}

# --------------------------------------------------------------------------
# Balance
# --------------------------------------------------------------------------

# Mean arrival over the registers that a tap drives, through its tree
proc tap_arrival {pins corner} {
    set sum   0.0
    set count 0
    foreach pin $pins {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    expr {$count ? $sum / $count : ""}
}

# Delay cells ahead of a tap's input, each placed beside the tap
proc delay_tap {tap master count} {
    set box  [$tap getBBox]
    set name [$tap getName]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -load_pins [get_pins $name/A] -buffer_cell $master \
            -buffer_name ${name}_delay -net_name ${name}_delay_net \
            -location [list [um [$box xMin]] [um [$box yMin]]]
    }
}
