# ==========================================================================
# model_variation.tcl : the block's on-chip variation in its model's checks
# ==========================================================================

# A timing model is written in a session without derates, since the level
# above derates the model's delay arcs, clock to output, and would count
# the block's own derate twice. That level's derates leave the model's setup
# and hold checks alone, although each holds the block's own clock tree and
# data path behind its pin. Each check is therefore shifted by what the
# block's own derates take from the worst slack behind it: the session times
# every check of the written model at nominal delays, applies the derates
# and times it again. The shift is added to every entry of the check's
# table, so it holds at the slews at which it was found (the constraints'
# own) and is carried over to the others unchanged.

# --------------------------------------------------------------------------
# Liberty reading
# --------------------------------------------------------------------------

# Checks of a model: a list of {pin clock kind clock_edge}, kind setup or
# hold, clock edge rise or fall
proc model_checks {lib} {
    set checks {}
    set pin ""
    set channel [open $lib]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> kind edge]} {
            if {$pin eq "" || $related eq ""} {
                close $channel
                error "$lib: a $kind check without its pin or clock"
            }
            lappend checks [list $pin $related $kind [expr {$edge eq "rising" ? "rise" : "fall"}]]
        }
    }
    close $channel
    if {![llength $checks]} {
        error "$lib holds no setup or hold check"
    }
    return $checks
}

# --------------------------------------------------------------------------
# Slacks
# --------------------------------------------------------------------------

# Worst slack of the paths from a pin, starting with one data edge, to the
# registers of a clock edge
proc check_slack {pin clock kind clock_edge data_edge} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -${data_edge}_from [get_ports $pin] \
        -${clock_edge}_to [get_clocks $clock] -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    get_property [lindex $ends 0] slack
}

# Slacks of every check, as a dict from {pin clock kind clock_edge
# data_edge}. A check whose pin reaches no register of its clock at either
# edge stops the session; one edge alone may be unreachable, such as the
# falling edge of a pin that only resets registers.
proc check_slacks {checks} {
    set slacks [dict create]
    foreach check $checks {
        lassign $check pin clock kind clock_edge
        set found 0
        foreach data_edge {rise fall} {
            set slack [check_slack $pin $clock $kind $clock_edge $data_edge]
            dict set slacks [list {*}$check $data_edge] $slack
            if {$slack ne ""} {
                incr found
            }
        }
        if {!$found} {
            error "no path from $pin to a register of $clock for its $kind check"
        }
    }
    return $slacks
}

# --------------------------------------------------------------------------
# Shifts
# --------------------------------------------------------------------------

# Shift of each check and data edge: the nominal slack less the derated
# one. The model's paths to outputs are delay arcs, so those paths are left
# out of the search. The constraints' input delays count from registers'
# clock arrivals inside the block, which the derates move too, so every
# input is timed from a delay of 0 ns against its check's clock instead, as
# the level above times the model's pins. A model's check is one against
# the clock, with the block's clock tree inside it, also where the
# constraints hold a pin to a maximum delay with the clock's latency ignored
# (the reset pins), so such delays are taken back for the search.
proc model_variation_shifts {nominal_lib derates} {
    if {![file readable $derates]} {
        error "cannot read the derates $derates"
    }
    set channel [open $derates]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s*set_timing_derate\s} $text]} {
        error "$derates sets no derate"
    }

    set checks [model_checks $nominal_lib]
    set_false_path -to [all_outputs]
    set inputs [all_inputs]
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock $inputs
        unset_input_delay -clock $clock -clock_fall $inputs
    }
    foreach check $checks {
        lassign $check pin clock
        set_input_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $pin]
        lappend pins $pin
    }
    unset_path_exceptions -setup -from [get_ports [lsort -unique $pins]]
    set nominal [check_slacks $checks]
    source $derates
    set derated [check_slacks $checks]

    set shifts [dict create]
    dict for {key slack} $nominal {
        set late [dict get $derated $key]
        if {($slack eq "") != ($late eq "")} {
            error "[lindex $key 0]: a path at one setting of the derates only"
        }
        if {$slack ne ""} {
            dict set shifts $key [expr {$slack - $late}]
        }
    }
    return $shifts
}

# --------------------------------------------------------------------------
# Liberty writing
# --------------------------------------------------------------------------

proc shift_values {line shift} {
    set out ""
    set rest $line
    while {[regexp -indices -- {-?[0-9]+\.?[0-9]*(e[-+]?[0-9]+)?} $rest span]} {
        lassign $span first last
        set number [string range $rest $first $last]
        set value [format %.5f [expr {$number + $shift}]]
        regsub {0+$} $value {} value
        regsub {\.$} $value {} value
        append out [string range $rest 0 [expr {$first - 1}]] $value
        set rest [string range $rest [expr {$last + 1}] end]
    }
    append out $rest
}

# Copy of the nominal model with every check's tables shifted. A data edge
# that reaches no register keeps the other edge's shift.
proc model_variation_write {nominal_lib lib shifts} {
    set in  [open $nominal_lib]
    set out [open $lib w]
    set pin ""
    set related ""
    set check ""
    set shift ""
    set shifted 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set check ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> kind edge]} {
            set check [list $pin $related $kind [expr {$edge eq "rising" ? "rise" : "fall"}]]
        } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(} $line -> data_edge]} {
            set other [expr {$data_edge eq "rise" ? "fall" : "rise"}]
            if {[dict exists $shifts [list {*}$check $data_edge]]} {
                set shift [dict get $shifts [list {*}$check $data_edge]]
            } elseif {[dict exists $shifts [list {*}$check $other]]} {
                set shift [dict get $shifts [list {*}$check $other]]
            } else {
                close $in
                close $out
                error "no shift for [lindex $check 0] ($data_edge, [lindex $check 2] to [lindex $check 1])"
            }
            incr shifted
        } elseif {$shift ne "" && [regexp {^\s*values\(} $line]} {
            set table 1
        }
        if {[info exists table]} {
            set line [shift_values $line $shift]
            if {[regexp {\);\s*$} $line]} {
                unset table
                set shift ""
            }
        }
        puts $out $line
        if {[regexp {^library\s*\(} $line]} {
            puts $out "  /* Setup and hold checks carry the block's on-chip variation: each is shifted by\n     what the block's derates take from the worst slack behind its pin. */"
        }
    }
    close $in
    close $out
    return $shifted
}

# Summary of the shifts for the log: count, smallest and largest of each kind
proc model_variation_report {name shifts} {
    foreach kind {setup hold} {
        set values {}
        dict for {key shift} $shifts {
            if {[lindex $key 2] eq $kind} {
                lappend values $shift
            }
        }
        if {[llength $values]} {
            puts [format "%s: %d %s shifts from %+.4f to %+.4f ns" $name [llength $values] $kind \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
}

# The whole step: shifts from the session, then the model written
proc model_variation {nominal_lib lib derates} {
    set shifts [model_variation_shifts $nominal_lib $derates]
    set shifted [model_variation_write $nominal_lib $lib $shifts]
    model_variation_report [file tail $lib] $shifts
    if {$shifted != [llength [model_checks $nominal_lib]] * 2} {
        puts "note: [file tail $lib]: $shifted check tables shifted"
    }
}
