# ==========================================================================
# reports.tcl : timing and area report of a stage
# ==========================================================================

proc report_stage {folder stage} {
    file mkdir $folder
    set file $folder/$stage.rpt

    report_design_area                                  >  $file
    report_worst_slack -max -digits 3                   >> $file
    report_tns -digits 3                                >> $file
    report_worst_slack -min -digits 3                   >> $file
    report_tns -min -digits 3                           >> $file
    report_checks -path_delay max -group_path_count 5 \
        -fields {slew cap fanout} -digits 3             >> $file
    report_checks -path_delay min -group_path_count 5 \
        -fields {slew cap fanout} -digits 3             >> $file
    report_check_types -max_slew -max_capacitance \
        -max_fanout -violators                          >> $file

    set design [[ord::get_db_block] getName]
    puts [format "%s %s: worst setup slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns" \
        $design $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# --------------------------------------------------------------------------
# Clock arrival
# --------------------------------------------------------------------------

# Rising clock at a pin, midway between its early and late arrival so that
# the derates cancel, as in the specification's measure of skew
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(\S+ \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# The earliest and latest clock inside a hardened block, from the clock tree
# paths of its timing model at this corner, for the slew at its clock pin.
# Empty for a macro whose model has none.
proc block_tree_latency {cell corner slew} {
    global block_tables
    if {![info exists block_tables($cell,$corner)]} {
        set block_tables($cell,$corner) [block_tree_tables $cell $corner]
    }
    if {![llength $block_tables($cell,$corner)]} {
        return {}
    }
    lassign $block_tables($cell,$corner) index early late
    list [table_value $index $early $slew] [table_value $index $late $slew]
}

# Index and values of both clock tree paths, from the Liberty of the corner
proc block_tree_tables {cell corner} {
    set libs $::env(MACRO_LIBS)
    if {$corner eq "ff_n40C_1v95"} {
        set libs $::env(FAST_LIBS)
    }
    foreach lib $libs {
        set file [open $lib]
        set text [read $file]
        close $file
        if {[string first "cell (\"$cell\")" $text] < 0} {
            continue
        }
        set at [string first "lu_table_template(template_2)" $text]
        if {$at < 0 || ![regexp -start $at {index_1\("([^"]*)"\)} $text -> index]} {
            return {}
        }
        set tables [list [split $index ,]]
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set at [string first "timing_type : $type;" $text]
            if {$at < 0 || ![regexp -start $at {values\("([^"]*)"\)} $text -> values]} {
                return {}
            }
            lappend tables [split $values ,]
        }
        return $tables
    }
    return {}
}

proc table_value {index values at} {
    for {set i 1} {$i < [llength $index] - 1 && $at > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# Arrival at every register and macro clock pin, as {time name}. A hardened
# block stands for its registers by its earliest and latest.
proc clock_sink_arrivals {corner} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set time [clock_arrival $pin $corner]
        if {$time eq ""} {
            continue
        }
        set name [get_full_name $pin]
        set inner {}
        set instance [get_property $pin instance]
        if {[get_property $instance is_macro]} {
            set cell  [get_property [get_property $instance liberty_cell] name]
            set inner [block_tree_latency $cell $corner [get_property $pin slew_max_rise]]
        }
        if {[llength $inner]} {
            lassign $inner early late
            lappend arrivals [list [expr {$time + $early}] "$name (earliest inside)"]
            lappend arrivals [list [expr {$time + $late}] "$name (latest inside)"]
        } else {
            lappend arrivals [list $time $name]
        }
    }
    lsort -real -index 0 $arrivals
}

# Spread of the propagated clock over the register and macro clock pins at
# each corner
proc report_clock_stage {folder stage} {
    set file [open $folder/$stage.clocks w]
    set design [[ord::get_db_block] getName]
    foreach scene [sta::scenes] {
        set corner   [$scene name]
        set arrivals [clock_sink_arrivals $corner]
        if {![llength $arrivals]} {
            continue
        }
        lassign [lindex $arrivals 0] first first_pin
        lassign [lindex $arrivals end] last last_pin
        set line [format "%s %s: clock at %d sinks from %.3f to %.3f ns, skew %.3f ns (%s)" \
            $design $stage [llength $arrivals] $first $last [expr {$last - $first}] $corner]
        puts $line
        puts $file $line
        puts $file "  earliest $first_pin"
        puts $file "  latest   $last_pin"
    }
    close $file
}
