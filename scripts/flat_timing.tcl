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

set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
puts "flat $flat_name: setup $setup ns (TNS $setup_tns), hold $hold ns (TNS $hold_tns), $verdict"
if {$verdict eq "FAIL"} {
    exit 1
}
