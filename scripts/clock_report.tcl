# ==========================================================================
# clock_report.tcl : clock insertion delay and skew across both levels
# ==========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

foreach name {CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        flat_fail "$name is not set"
    }
}

# Arrivals are taken without derate, and carry no uncertainty
unset_timing_derate

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

# Sinks are the clock pins of every flop and macro through both levels.
# Latches (the lockup latch, the clock gates' own) are no sinks.
set sinks [all_registers -clock_pins -edge_triggered]
if {![llength $sinks]} {
    flat_fail "no flop or macro clock pin"
}

# A pin that no clock reaches reads an infinite arrival
set macro_pins 0
set latest     ""
set earliest   ""
set arrivals   [dict create]
foreach pin $sinks {
    set name  [get_full_name $pin]
    set clock [get_property $pin clocks]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![llength $clock] || ![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6} {
        flat_fail "no clock arrives at $name"
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        incr macro_pins
    }

    # Sinks inside a lane count under its instance, the others under top
    set part [lindex [split [get_full_name $cell] /] 0]
    if {$part eq [get_full_name $cell]} {
        set part top
    }
    foreach clock_name [lmap item $clock {get_name $item}] {
        set key [list $clock_name $part]
        if {![dict exists $arrivals $key]} {
            dict set arrivals $key [list 0 $early $late]
        }
        lassign [dict get $arrivals $key] count first last
        dict set arrivals $key [list [incr count] [expr {min($first, $early)}] [expr {max($last, $late)}]]
    }

    if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late $name]
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early $name]
    }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report [open $::env(FLAT_REPORT) w]
puts $report "Clock arrival at $flat_name, without derate ([llength $sinks] sinks, $macro_pins macro clock pins)"
puts $report ""
puts $report [format "%-10s %-8s %7s %9s %9s %9s" clock part sinks earliest latest spread]
foreach key [lsort [dict keys $arrivals]] {
    lassign [dict get $arrivals $key] count first last
    puts $report [format "%-10s %-8s %7d %9.3f %9.3f %9.3f" {*}$key $count $first $last [expr {$last - $first}]]
}
puts $report ""
puts $report "latest   [lindex $latest 0] ns at [lindex $latest 1]"
puts $report "earliest [lindex $earliest 0] ns at [lindex $earliest 1]"
close $report

# --------------------------------------------------------------------------
# Paths between the clocks
# --------------------------------------------------------------------------

# With the constraints' derates again. The least slack of the paths from
# one clock to the other bounds how far the chip may shift one clock pin
# against the other.
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set report [open $::env(FLAT_REPORT) a]
puts $report ""
foreach {from to} {clk_axi clk_core clk_core clk_axi} {
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
        if {![llength $paths]} {
            flat_fail "no path from $from to $to"
        }
        set slack [get_property [lindex $paths 0] slack]
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        puts $report [format "%s to %s: %s slack %.3f ns" $from $to $kind $slack]
        puts [format "clocks %s: %s to %s %s slack %.3f ns" $flat_name $from $to $kind $slack]
    }
}
close $report

set insertion [lindex $latest 0]
set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set verdict   PASS
if {$insertion > $::env(CLOCK_INSERTION_LIMIT) || $skew > $::env(CLOCK_SKEW_LIMIT)} {
    set verdict FAIL
}

puts [format "clocks %s: insertion %.3f ns (limit %s) at %s, skew %.3f ns (limit %s), earliest at %s, %s" \
    $flat_name $insertion $::env(CLOCK_INSERTION_LIMIT) [lindex $latest 1] \
    $skew $::env(CLOCK_SKEW_LIMIT) [lindex $earliest 1] $verdict]
if {$verdict eq "FAIL"} {
    exit 1
}
