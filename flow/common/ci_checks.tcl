# ==========================================================================
# ci_checks.tcl : constraints, supplies and macros of a placed level
# ==========================================================================

source flow/common/setup.tcl

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set report   $::env(CHECK_REPORT)

read_db $database
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}

set block    [ord::get_db_block]
set failures 0

proc check_fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# check_setup writes nothing when every endpoint and port is constrained
file delete $report
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints \
    -generated_clocks > $report
if {[file size $report] > 0} {
    check_fail "$level: constraint gaps, see $report"
} else {
    puts "ok    $level: every endpoint and port constrained"
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    check_fail "$level: $unconnected supply pins unconnected"
} else {
    puts "ok    $level: every supply pin connected"
}

foreach net {vccd1 vssd1} {
    if {[catch {check_power_grid -net $net} message]} {
        check_fail "$level: grid of $net: $message"
    } else {
        puts "ok    $level: grid of $net in one piece"
    }
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box  [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
        check_fail "$level: macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        check_fail "$level: macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            check_fail "$level: macro $name overlaps [$other getName]"
        }
    }
}
puts "ok    $level: [llength $macros] macros checked"

if {$failures > 0} {
    puts "checks $level: FAIL ($failures)"
    exit 1
}
puts "checks $level: PASS"
