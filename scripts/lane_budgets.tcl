# ==========================================================================
# lane_budgets.tcl : lane port timing in place, one mode and corner
# ==========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

if {![info exists ::env(LANE_BUDGETS)] || ![file readable $::env(LANE_BUDGETS)]} {
    flat_fail "cannot read the lane budgets (LANE_BUDGETS)"
}
set mode $::env(FLAT_MODE)

# --------------------------------------------------------------------------
# Budgets
# --------------------------------------------------------------------------

# The [[timing.port]] tables of the lane's sign-off configuration, each as
# a dict of name, modes, input_ns and output_ns. A key or a line that is
# not understood stops the run, because it could change what a budget
# means (against = "pin", percentages).
proc toml_value {text} {
    set text [string trim $text]
    if {[regexp {^"([^"]*)"$} $text -> string]} {
        return $string
    }
    if {[string is double -strict $text]} {
        return $text
    }
    if {![regexp {^\[(.*)\]$} $text -> body]} {
        error "no value in \"$text\""
    }
    set items {}
    foreach item [split $body ,] {
        set item [string trim $item]
        if {$item eq ""} {
            continue
        }
        if {[regexp {^"([^"]*)"$} $item -> string]} {
            lappend items $string
        } elseif {[string is double -strict $item]} {
            lappend items $item
        } else {
            error "no value in \"$text\""
        }
    }
    return $items
}

proc read_budgets {path} {
    set entries {}
    set entry ""
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        regsub {\s+#.*$} $line "" line
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[string index $line 0] eq "\["} {
            if {$entry ne ""} {
                lappend entries $entry
            }
            set entry [expr {$line eq {[[timing.port]]} ? [dict create name {} modes {}] : ""}]
            continue
        }
        if {$entry eq ""} {
            continue
        }
        if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key text] || [catch {toml_value $text} value]} {
            flat_fail "$path:$number: cannot read \"$line\""
        }
        switch -- $key {
            name - modes {
                dict set entry $key $value
            }
            input_ns - output_ns {
                if {[llength $value] != 2} {
                    flat_fail "$path:$number: $key needs a least and a greatest delay"
                }
                dict set entry $key $value
            }
            driver - load_ff - optional {
            }
            default {
                flat_fail "$path:$number: key $key is not judged here"
            }
        }
    }
    close $file
    if {$entry ne ""} {
        lappend entries $entry
    }
    if {![llength $entries]} {
        flat_fail "no \[\[timing.port\]\] table in $path"
    }
    return $entries
}

set budgets [read_budgets $::env(LANE_BUDGETS)]

# A port takes, for each direction, the first table that names it and its
# mode and has a budget of that direction. A bit matches by its own name or
# by its bus name.
proc binding_budget {budgets port key mode} {
    regsub {\[\d+\]$} $port "" bus
    set index 0
    foreach entry $budgets {
        set modes [dict get $entry modes]
        if {[dict exists $entry $key] && (![llength $modes] || $mode in $modes)} {
            foreach pattern [dict get $entry name] {
                if {[string match $pattern $port] || [string match $pattern $bus]} {
                    return $index
                }
            }
        }
        incr index
    }
    return -1
}

# --------------------------------------------------------------------------
# Mean clock arrival
# --------------------------------------------------------------------------

# M of each lane: the mean, over the rising-edge flops inside it, of the
# midpoint between early and late clock arrival at the clock pin, with the
# constraints' derates. This is the reference of the lane's own budgets.
set lane_names [lmap lane $lanes {get_full_name $lane}]
set lane_clocks {}
foreach lane $lane_names {
    foreach pin [get_pins $lane/*] {
        foreach clock [get_property $pin clocks] {
            dict set lane_clocks [get_name $clock] 1
        }
    }
}
if {[dict size $lane_clocks] != 1} {
    flat_fail "the lanes' clock ports carry [dict size $lane_clocks] clocks, not one"
}
set clock [get_clocks [dict keys $lane_clocks]]

set sums {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set lane [lindex [split [get_full_name $pin] /] 0]
    if {$lane ni $lane_names} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        flat_fail "no clock arrives at [get_full_name $pin]"
    }
    dict lappend sums $lane [expr {($early + $late) / 2.0}]
}
set mean {}
foreach lane $lane_names {
    if {![dict exists $sums $lane]} {
        flat_fail "no flop of $lane on [get_name $clock]"
    }
    set values [dict get $sums $lane]
    dict set mean $lane [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# --------------------------------------------------------------------------
# Pin figures
# --------------------------------------------------------------------------

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Leaf pins of one direction on a net, at its own level of the hierarchy
proc leaf_pins {net direction} {
    get_pins -quiet -of_objects $net -filter "direction == $direction && is_hierarchical == 0"
}

# Latest (max) or earliest (min) arrival over pins and both transitions
proc arrival {pins side} {
    set worst ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [get_property $pin arrival_${side}_$edge]
            if {[finite $value] && ($worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst))} {
                set worst $value
            }
        }
    }
    return $worst
}

# Earliest setup (max) or latest hold (min) required time over pins and both
# transitions, as arrival plus setup slack or arrival minus hold slack
proc required {pins side} {
    set worst ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [get_property $pin arrival_${side}_$edge]
            set slack [get_property $pin slack_${side}_$edge]
            if {![finite $value] || ![finite $slack]} {
                continue
            }
            set value [expr {$side eq "max" ? $value + $slack : $value - $slack}]
            if {$worst eq "" || ($side eq "max" ? $value < $worst : $value > $worst)} {
                set worst $value
            }
        }
    }
    return $worst
}

# Capture edge, clock uncertainty and far register of the worst path through
# a pin. The timer gives the first two only in its path report.
proc path_terms {pin side} {
    with_output_to_variable text \
        [list report_checks -through $pin -path_delay $side -format full_clock -digits 6]
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
        return ""
    }
    set edges [regexp -all -inline -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock \S+ \((?:rise|fall) edge\)} $text]
    if {[llength $edges] != 4} {
        return ""
    }
    set uncertainty 0.0
    regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty} $text -> uncertainty
    list [lindex $edges 3] [expr {abs($uncertainty)}] $start $end
}

# Each lane port gives a max and a min figure, in ns from the lane's M:
#   in max   A - M, A the latest arrival at the lane-side loads of its net
#   in min   A - M, A the earliest arrival at the top-side driver
#   out max  E + M - Us - R, R the earliest setup required time at the
#            lane-side driver, E the capture edge and Us the setup
#            uncertainty of the worst path through the pin
#   out min  E + M + Uh - R, R the latest hold required time at the
#            top-side loads, E the capture edge and Uh the hold
#            uncertainty of the worst hold path through the pin
# The max figures count the wire between the two levels against the top,
# and the min figures count it against the lane, so each is on the safe
# side by that wire. Out max is the time that the top's path from the pin
# to its capture register needs, as the lane's set_output_delay -max
# states it, and out min the least time that it takes.
set rows [open $::env(FLAT_REPORT) w]
set used  {}
set bound {}
set figures 0
set left_out 0
foreach lane $lane_names {
    set lane_mean [dict get $mean $lane]
    puts $rows [list mean $lane $mode $::env(FLAT_CORNER) [format %.3f $lane_mean]]

    foreach pin [get_pins $lane/*] {
        set port [get_name $pin]
        if {[llength [get_property $pin clocks]]} {
            continue
        }
        set direction [get_property $pin direction]
        switch -- $direction {
            input {
                set key input_ns
                set dir in
            }
            output {
                set key output_ns
                set dir out
            }
            default {
                flat_fail "$lane/$port is $direction"
            }
        }
        set entry [binding_budget $budgets $port $key $mode]
        if {$entry < 0} {
            flat_fail "no $key budget for $port in mode $mode"
        }
        dict set used $entry 1
        set budget [dict get [lindex $budgets $entry] $key]
        set group  [dict get [lindex $budgets $entry] name]
        dict set bound [list $lane $entry $dir] $group

        # The lane side of the pin is its net inside the lane, which Verilog
        # names after the port
        set outer [get_nets -of_objects $pin]
        set inner [get_nets $lane/$port]
        if {$dir eq "in"} {
            set drivers [leaf_pins $outer output]
            set loads   [leaf_pins $inner input]
        } else {
            set drivers [leaf_pins $inner output]
            set loads   [leaf_pins $outer input]
        }
        if {![llength $drivers]} {
            flat_fail "$lane/$port has no leaf driver"
        }
        if {![llength $loads]} {
            puts $rows [list left_out $lane $port $dir $mode "no load in the lane"]
            incr left_out
            continue
        }

        # A driver held by case analysis gives no figure
        set level [sta::pin_sim_logic_value [lindex $drivers 0]]
        if {$level in {0 1}} {
            puts $rows [list left_out $lane $port $dir $mode "held at $level"]
            incr left_out
            continue
        }

        foreach side {max min} {
            set least_or_most [lindex $budget [expr {$side eq "max"}]]
            if {$dir eq "in"} {
                set at [arrival [expr {$side eq "max" ? $loads : $drivers}] $side]
                set terms [path_terms $pin $side]
                if {$at eq "" || $terms eq ""} {
                    flat_fail "$lane/$port has no $side arrival"
                }
                set figure [expr {$at - $lane_mean}]
                set far [lindex $terms 2]
            } else {
                set at [required [expr {$side eq "max" ? $drivers : $loads}] $side]
                set terms [path_terms $pin $side]
                if {$at eq "" || $terms eq ""} {
                    flat_fail "$lane/$port has no $side required time"
                }
                lassign $terms edge uncertainty
                if {$side eq "max"} {
                    set figure [expr {$edge + $lane_mean - $uncertainty - $at}]
                } else {
                    set figure [expr {$edge + $lane_mean + $uncertainty - $at}]
                }
                set far [lindex $terms 3]
            }
            puts $rows [list figure $lane $entry $dir $side $port [format %.3f $figure] $least_or_most \
                            $mode $::env(FLAT_CORNER) $far]
            incr figures
        }
    }
}

# A table of this mode that binds no port is a misnamed budget
set index 0
foreach entry $budgets {
    set modes [dict get $entry modes]
    if {(![llength $modes] || $mode in $modes) && ([dict exists $entry input_ns] || [dict exists $entry output_ns])
        && ![dict exists $used $index]} {
        flat_fail "budget [dict get $entry name] binds no lane port in mode $mode"
    }
    incr index
}

dict for {key group} $bound {
    puts $rows [list bound {*}$key $group]
}
puts $rows [list end $figures $left_out]
close $rows
puts "lane budgets $flat_name: [llength $lane_names] lanes, $figures figures, $left_out ports left out"
