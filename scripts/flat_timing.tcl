# ==========================================================================
# flat_timing.tcl : setup and hold across both levels
# ==========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

# Worst and total negative slack of one side. A design without timed
# paths reads an infinite slack, which is no result.
proc side_slack {side} {
    with_output_to_variable worst [list report_worst_slack -$side -digits 3]
    with_output_to_variable total [list report_tns -$side -digits 3]
    if {![regexp "worst slack $side (\\S+)" $worst -> slack] || ![string is double -strict $slack]
        || abs($slack) > 1e6} {
        flat_fail "no worst $side slack in \"[string trim $worst]\""
    }
    if {![regexp "tns $side (\\S+)" $total -> tns]} {
        flat_fail "no $side TNS in \"[string trim $total]\""
    }
    list $slack $tns
}

lassign [side_slack max] setup setup_tns
lassign [side_slack min] hold hold_tns

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock -fields {slew capacitance} \
    -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock -fields {slew capacitance} \
    -digits 3 >> $report

# --------------------------------------------------------------------------
# Worst paths, compact
# --------------------------------------------------------------------------

# The five worst paths of one side, each as its ends, slack and one line
# for every cell output on the way, beside the full report
proc write_compact_paths {path side title} {
    set ends [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
    set file [open $path w]
    puts $file $title
    set number 0
    foreach end [lrange $ends 0 4] {
        incr number
        set launch  [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        puts $file ""
        puts $file [format "%d  slack %.3f ns, arrival %.3f ns, required %.3f ns" $number \
            [get_property $end slack] [get_property $end arrival] [get_property $end required]]
        puts $file "   from [get_full_name [get_property $end startpoint]] ([expr {$launch eq "" ? "-" : [get_name $launch]}])"
        puts $file "   to   [get_full_name [get_property $end endpoint]] ([expr {$capture eq "" ? "-" : [get_name $capture]}])"
        set points [get_property $end points]
        set last   [expr {[llength $points] - 1}]
        set index  0
        foreach point $points {
            set pin [get_property $point pin]
            if {$index == 0 || $index == $last || [get_property $pin direction] eq "output"} {
                set cell port
                if {![get_property $pin is_port]} {
                    regsub {^.*__} [get_property [get_property $pin instance] ref_name] "" cell
                }
                puts $file [format "   %9.3f  %-60s %s" [get_property $point arrival] [get_full_name $pin] $cell]
            }
            incr index
        }
    }
    close $file
}

set root [file rootname $report]
write_compact_paths $root.setup.txt max "Five worst setup paths, $flat_name, flat (ns)"
write_compact_paths $root.hold.txt  min "Five worst hold paths, $flat_name, flat (ns)"

set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
puts "flat $flat_name: setup $setup ns (TNS $setup_tns), hold $hold ns (TNS $hold_tns), $verdict"
if {$verdict eq "FAIL"} {
    exit 1
}
