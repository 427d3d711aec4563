# ==========================================================================
# lane_budgets.tcl : delay cells for the lanes' minimum port budgets
# ==========================================================================

# The lane was closed with its inputs changing no earlier than 0.5 ns after
# its registers' mean clock, and its outputs' top paths taking at least
# 0.5 ns. Short top paths break that at the fast corner, although the lane's
# timing model still shows hold met. Each such pin gets delay cells at the
# lane's edge, sized from its shortfall. M is the lane pin's clock arrival
# plus the mean of the clock tree paths inside the lane, from its model.

set budget_min    0.5
set budget_margin 0.1
set budget_corner ff_n40C_1v95
set delay_cell    sky130_fd_sc_hd__dlygate4sd3_1
set delay_step    0.33
set delay_slow    1.1
set budget_slow   ss_100C_1v60
set budget_input_max         6.5
set budget_reset_max         4.0
set budget_output_max        7.0

# Delay ahead of a register that lane outputs reach: a finer cell, whose
# cost at ss for each ns gained at ff is lower, since long paths from other
# lanes often end on the same register. Its slow delay allows for a slow
# input slew: behind an or3_2 at 0.38 ns it took 1.13 ns at ss, where 0.85
# had been allowed, and broke lane 0's hit_valid maximum (R21).
set endpoint_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set endpoint_step 0.28
set endpoint_slow 1.2

# Repairs after these cells, of slew and hold, can add buffers on the same
# long paths (0.8 to 1.5 ns more on the lanes' hit_valid paths in R21), so an
# endpoint's room is judged with that much kept back
set endpoint_reserve 1.5
# Cells at a lane output pin keep room too: behind two of them at
# u_lane3/hit_valid, the routed repair's EM splits and slew buffers added
# 1 ns and broke the pin's 7.0 ns maximum by 0.34 ns (R31)
set pin_reserve      1.0
set budget_period            [get_property [get_clocks clk_core] period]
set budget_setup_uncertainty 0.35

# Earliest and latest arrival at a pin at one corner, rise and fall
proc pin_arrivals {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set times {}
    foreach {- early late} [regexp -all -inline {[rf] ([0-9.-]+):([0-9.-]+)} $text] {
        lappend times $early $late
    }
    if {![llength $times]} {
        error "no arrival at [get_full_name $pin]"
    }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc lane_register_clock {lane corner} {
    set pin   [get_pins $lane/clk_core]
    set time  [clock_arrival $pin $corner]
    set cell  [get_property [get_property [get_cells $lane] liberty_cell] name]
    set inner [block_tree_latency $cell $corner [get_property $pin slew_max_rise]]
    if {$time eq "" || ![llength $inner]} {
        error "no clock arrival inside $lane"
    }
    expr {$time + ([lindex $inner 0] + [lindex $inner 1]) / 2.0}
}

proc delay_pin {pin count name {cell ""}} {
    if {$cell eq ""} {
        set cell $::delay_cell
    }
    set inserted {}
    for {set i 0} {$i < $count} {incr i} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
            -buffer_name ${name}_$i -net_name ${name}_$i]
        lappend inserted $buffer
        set pin [get_pins [get_full_name $buffer]/A]
    }
    return $inserted
}

proc repair_lane_budgets {report} {
    set file  [open $report w]
    set cells {}
    set endpoints [dict create]
    set endpoint_pins [dict create]
    set outputs   {}
    set sources   [dict create]
    set target [expr {$::budget_min + $::budget_margin}]
    foreach lane [get_cells u_lane*] {
        set name  [get_full_name $lane]
        set clock [lane_register_clock $name $::budget_corner]
        set slow_clock [lane_register_clock $name $::budget_slow]

        # Inputs: the earliest change at the pin, from M
        foreach pin [get_pins $name/* -filter "direction == input"] {
            set port [get_property $pin lib_pin_name]
            if {![regexp {^(seg_|vtx_|scan_in|rst_n)} $port]} {
                continue
            }
            set figure [expr {[lindex [pin_arrivals $pin $::budget_corner] 0] - $clock}]
            if {$figure >= $target} {
                continue
            }
            set count [expr {int(ceil(($target - $figure) / $::delay_step))}]

            # Each delay cell adds about 1.1 ns at the slow corner, which
            # the pin's maximum budget must still hold
            set maximum [expr {$port eq "rst_n" ? $::budget_reset_max : $::budget_input_max}]
            set late    [expr {[lindex [pin_arrivals $pin $::budget_slow] 1] - $slow_clock}]
            while {$count > 0 && $late + $count * $::delay_slow > $maximum - $::budget_margin} {
                incr count -1
            }
            if {$count == 0} {
                puts $file [format "%-8s %-14s in  min %6.3f ns, no room under its maximum (%.3f ns)" \
                    $name $port $figure $late]
                continue
            }
            set tag   [string map {[ _ ] _} budget_${name}_$port]
            lappend cells {*}[delay_pin $pin $count $tag]
            puts $file [format "%-8s %-14s in  min %6.3f ns, %d delay cells" $name $port $figure $count]
        }

        # Outputs: the least time of the top's paths from the pin, judged
        # at each register that such a path ends on, so that only the short
        # paths get delay and a long path from the same pin keeps its time
        foreach pin [get_pins $name/* -filter "direction == output"] {
            set port [get_property $pin lib_pin_name]
            if {![regexp {^(hit_|seg_ready|scan_out)} $port]} {
                continue
            }
            set arrival [lindex [pin_arrivals $pin $::budget_corner] 0]
            set late    [lindex [pin_arrivals $pin $::budget_slow] 1]
            lappend outputs [list $name $port $pin $slow_clock $late]
            foreach end [find_timing_paths -through $pin -path_delay min -scene $::budget_corner \
                             -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set figure [expr {[get_property $end slack] + 0.05 + $clock - $arrival}]
                if {$figure >= $target} {
                    continue
                }
                set endpoint [get_full_name [get_property $end endpoint]]
                dict set endpoint_pins $endpoint [get_property $end endpoint]
                set shortfall [expr {$target - $figure}]
                if {![dict exists $endpoints $endpoint] || [dict get $endpoints $endpoint] < $shortfall} {
                    dict set endpoints $endpoint $shortfall
                }
                dict lappend sources $endpoint "$name/$port"
            }
        }
    }

    # Each short endpoint gets delay cells ahead of its input, as many as
    # the worst lane pin needs and as the maximum budget (the top's path
    # time from the pin, measured at ss) of every lane output with a path to
    # it still holds, long paths included
    set maximum [expr {$::budget_output_max - $::budget_margin}]
    set pin_delays [dict create]
    dict for {endpoint shortfall} $endpoints {
        set count [expr {int(ceil($shortfall / $::endpoint_step))}]
        set room  $count
        foreach output $outputs {
            lassign $output name port pin slow_clock late
            set path [find_timing_paths -through $pin -to [dict get $endpoint_pins $endpoint] -path_delay max \
                          -scene $::budget_slow -group_path_count 1 -endpoint_path_count 1]
            if {![llength $path]} {
                continue
            }
            set used [expr {$::budget_period - $::budget_setup_uncertainty + $slow_clock - $late \
                            - [get_property [lindex $path 0] slack]}]
            while {$room > 0 && $used + $room * $::endpoint_slow > $maximum - $::endpoint_reserve} {
                incr room -1
            }
        }
        set sources_text [join [lsort -unique [dict get $sources $endpoint]] " "]

        # Where a long path from another lane leaves too little room, the
        # delay goes at the short lanes' pins instead, each within its own
        # maximum
        if {$room < $count} {
            foreach source [lsort -unique [dict get $sources $endpoint]] {
                set needed [expr {int(ceil($shortfall / $::delay_step))}]
                if {![dict exists $pin_delays $source] || [dict get $pin_delays $source] < $needed} {
                    dict set pin_delays $source $needed
                }
            }
            puts $file [format "%-40s out min short by %.3f ns, room for %d of %d cells, delayed at the pins (%s)" \
                $endpoint $shortfall $room $count $sources_text]
            continue
        }
        set tag [string map {[ _ ] _ . _ $ _ / _ \\ {}} budget_$endpoint]
        lappend cells {*}[delay_pin [dict get $endpoint_pins $endpoint] $room $tag $::endpoint_cell]
        puts $file [format "%-40s out min short by %.3f ns, %d delay cells (%s)" \
            $endpoint $shortfall $room $sources_text]
    }
    # Delay at a lane output pin drives all the pin's loads. Each cell adds
    # about 1.1 ns at ss to the pin's longest path, which its maximum must
    # still hold with the reserve for later repairs.
    dict for {source needed} $pin_delays {
        set pin [get_pins $source]
        set found 0
        foreach output $outputs {
            lassign $output name port output_pin slow_clock late
            if {"$name/$port" eq $source} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "no output record for $source"
        }
        set path [find_timing_paths -through $pin -path_delay max -scene $::budget_slow \
                      -group_path_count 1 -endpoint_path_count 1]
        set used 0.0
        if {[llength $path]} {
            set used [expr {$::budget_period - $::budget_setup_uncertainty + $slow_clock - $late \
                            - [get_property [lindex $path 0] slack]}]
        }
        set count $needed
        while {$count > 0 && $used + $count * $::delay_slow > $maximum - $::pin_reserve} {
            incr count -1
        }
        if {$count == 0} {
            puts $file [format "%-40s out min, no room under its maximum (%.3f ns)" $source $used]
            continue
        }
        set loads {}
        foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $load direction] eq "input"} {
                lappend loads $load
            }
        }
        set tag [string map {[ _ ] _ / _} budget_$source]
        lappend cells {*}[delay_pin $loads $count $tag]
        puts $file [format "%-40s out min, %d delay cells at the pin" $source $count]
    }
    close $file
    foreach cell $cells {
        set_dont_touch $cell
    }
    puts "mte_top: [llength $cells] delay cells for the lanes' minimum budgets"
    return $cells
}
