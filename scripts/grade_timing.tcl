# ==========================================================================
# grade_timing.tcl : setup and hold of the lane alone
# ==========================================================================

proc grade_fail {message} {
    puts "grade: FAIL, $message"
    exit 1
}

foreach name {GRADE_LEVEL GRADE_MODE GRADE_CORNER GRADE_LIBS GRADE_NETLIST GRADE_SPEF GRADE_SDC GRADE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        grade_fail "$name is not set"
    }
}
foreach file [concat $::env(GRADE_LIBS) $::env(GRADE_NETLIST) $::env(GRADE_SPEF) $::env(GRADE_SDC)] {
    if {![file readable $file]} {
        grade_fail "cannot read $file"
    }
}

# --------------------------------------------------------------------------
# Netlist and parasitics
# --------------------------------------------------------------------------

foreach lib $::env(GRADE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(GRADE_NETLIST)
link_design $::env(GRADE_LEVEL)

read_spef $::env(GRADE_SPEF)

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Port budgets count from the propagated tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]

# The output loads are set after the parasitics, which OpenSTA times
# wrongly until the file is read again
read_spef $::env(GRADE_SPEF)

# A wrong file leaves most nets without parasitics, so over 1% stops the
# run. Spare cells' outputs are open by plan and counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found]} {
    grade_fail "no parasitic annotation report"
}
set listed 0
set spare_outputs 0
set listing 0
foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ unannotated drivers} $line]} {
        set listing 1
        continue
    }
    if {!$listing || ![regexp {^\s+(\S+)\s*$} $line -> driver]} {
        continue
    }
    incr listed
    if {[regexp {(^|/)spare_[^/]*/[A-Z]+$} $driver]} {
        incr spare_outputs
    }
}
if {$listed != $found} {
    grade_fail "the annotation report lists $listed of its $found unannotated drivers"
}
set unannotated [expr {$found - $spare_outputs}]
set nets [llength [get_nets -hierarchical *]]
if {$unannotated > 0.01 * $nets} {
    grade_fail "$unannotated of $nets nets have no parasitics"
}

set grade_name "$::env(GRADE_LEVEL) $::env(GRADE_MODE) $::env(GRADE_CORNER)"
puts "grade $grade_name: $nets nets, $unannotated drivers without parasitics and $spare_outputs open spare outputs"

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

# A design without timed paths reads an infinite slack, which is no result
proc side_slack {side} {
    with_output_to_variable worst [list report_worst_slack -$side -digits 3]
    with_output_to_variable total [list report_tns -$side -digits 3]
    if {![regexp "worst slack $side (\\S+)" $worst -> slack] || ![string is double -strict $slack]
        || abs($slack) > 1e6} {
        grade_fail "no worst $side slack in \"[string trim $worst]\""
    }
    if {![regexp "tns $side (\\S+)" $total -> tns]} {
        grade_fail "no $side TNS in \"[string trim $total]\""
    }
    list $slack $tns
}

lassign [side_slack max] setup setup_tns
lassign [side_slack min] hold hold_tns

set periods [lmap clock [all_clocks] {
    format "%s %.3f ns" [get_name $clock] [get_property $clock period]
}]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report $::env(GRADE_REPORT)
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock -fields {slew capacitance} \
    -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock -fields {slew capacitance} \
    -digits 3 >> $report

set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
puts "grade $grade_name: [join $periods {, }], setup $setup ns (TNS $setup_tns), hold $hold ns (TNS $hold_tns), $verdict"
if {$verdict eq "FAIL"} {
    exit 1
}
