# ==========================================================================
# unit_regions.tcl : top units held to their floorplan regions
# ==========================================================================

# Region boxes (um) and the registers that anchor each unit, by hierarchical
# name. The first pattern that matches a register decides its unit.
set unit_regions {
    spine   {60.26 984.0 2760.0 1165.0}
    west    {60.26 567.0 470.0 964.0}
    south   {1606.0 67.0 2760.0 467.0}
}
set unit_anchors {
    spine   {u_segment_former.seg_* u_segment_former.queue* u_segment_former.form_*
             u_segment_former.fetch_* u_segment_former.read_data* u_segment_former.running*
             u_segment_former.remaining* u_segment_former.word_address* u_segment_former.position*
             u_segment_former.first_token* u_segment_former.in_flight* u_segment_former.replay_done*
             u_segment_former.u_replay_gate*
             u_dispatcher.* u_margin_ctrl.* u_regs.* u_rst_core_sync.*
             u_hit_merge.*}
    west    {u_segment_former.*}
    south   {u_axi_slave.* u_rst_axi_sync.*}
}

proc anchor_unit {name} {
    foreach {unit patterns} $::unit_anchors {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return ""
}

# --------------------------------------------------------------------------
# Units of the logic between registers
# --------------------------------------------------------------------------

# Synthesis keeps hierarchical names on registers and clock gates only. A
# gate joins the unit whose registers its output cone loads most; a gate
# that loads none (it drives a macro or a port) joins the unit that feeds it
# most.
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] eq "CORE" &&
          ![string match "sky130_fd_sc_hd__tap*" [$master getName]] &&
          [string first . [$inst getName]] < 0}
}

proc logic_inputs {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [$other getInst]
            }
        }
    }
    return $drivers
}

proc logic_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend loads [$other getInst]
            }
        }
    }
    return $loads
}

proc assign_units {block} {
    set votes [dict create]
    set units [dict create]

    # Backward from each anchor through the gates of its input cone
    foreach inst [$block getInsts] {
        set unit [anchor_unit [$inst getName]]
        if {$unit eq ""} {
            continue
        }
        dict set units $inst $unit
        set seen [dict create]
        set front [logic_inputs $inst]
        while {[llength $front] > 0} {
            set next {}
            foreach driver $front {
                if {[dict exists $seen $driver] || ![is_logic $driver]} {
                    continue
                }
                dict set seen $driver 1
                dict incr votes "$driver $unit"
                lappend next {*}[logic_inputs $driver]
            }
            set front $next
        }
    }

    # Forward from each anchor, for gates that load no register
    set fanin [dict create]
    foreach inst [dict keys $units] {
        set unit [dict get $units $inst]
        set seen [dict create]
        set front [logic_loads $inst]
        while {[llength $front] > 0} {
            set next {}
            foreach load $front {
                if {[dict exists $seen $load] || ![is_logic $load]} {
                    continue
                }
                dict set seen $load 1
                dict incr fanin "$load $unit"
                lappend next {*}[logic_loads $load]
            }
            set front $next
        }
    }

    foreach tally [list $votes $fanin] {
        set best [dict create]
        dict for {key count} $tally {
            lassign $key inst unit
            if {[dict exists $units $inst]} {
                continue
            }
            if {![dict exists $best $inst] || [lindex [dict get $best $inst] 1] < $count} {
                dict set best $inst [list $unit $count]
            }
        }
        dict for {inst choice} $best {
            dict set units $inst [lindex $choice 0]
        }
    }
    return $units
}

# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

proc build_unit_regions {block} {
    set microns [[$block getDb] getTech]
    set microns [$microns getDbUnitsPerMicron]
    set groups [dict create]
    foreach {unit box} $::unit_regions {
        set region [odb::dbRegion_create $block $unit]
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $microns)}] [expr {round($y0 * $microns)}] \
            [expr {round($x1 * $microns)}] [expr {round($y1 * $microns)}]
        set group [odb::dbGroup_create $region $unit]
        dict set groups $unit $group
    }

    set units [assign_units $block]
    set count [dict create]
    dict for {inst unit} $units {
        [dict get $groups $unit] addInst $inst
        dict incr count $unit
    }
    foreach {unit box} $::unit_regions {
        puts [format "mte_top: region %-8s %5d cells" $unit [expr {[dict exists $count $unit] ? [dict get $count $unit] : 0}]]
    }
    return $units
}

# --------------------------------------------------------------------------
# New cells
# --------------------------------------------------------------------------

# Repair and clock buffers join no group, and the legalizer would move them
# out of every region. Each stage therefore adds them, before legalizing,
# to the region in which they were put or which lies within 30 um.
proc join_unit_regions {block} {
    if {![llength [$block getRegions]]} {
        return
    }
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set reach [expr {30 * [[$block getTech] getDbUnitsPerMicron]}]
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst isFixed] ||
            [string match "sky130_fd_sc_hd__tap*" [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x + [$master getWidth] / 2}]
        set y [expr {$y + [$master getHeight] / 2}]
        set nearest ""
        set best $reach
        foreach box $boxes {
            lassign $box group x0 y0 x1 y1
            set dx [expr {max($x0 - $x, 0, $x - $x1)}]
            set dy [expr {max($y0 - $y, 0, $y - $y1)}]
            if {$dx + $dy <= $best} {
                set nearest $group
                set best [expr {$dx + $dy}]
            }
        }
        if {$nearest ne ""} {
            $nearest addInst $inst
            incr joined
        }
    }
    puts "mte_top: $joined new cells joined their regions"
}
