# ==========================================================================
# check_inputs.tcl : every cell input on a driven net
# ==========================================================================

# A metal-only change moves inputs between nets, and an input left off every
# net, or on a net that nothing drives, floats in silicon while logic checks
# that read the netlist may tie it to 0. Physical cells have no signal pins.
proc stop {message} {
    puts "inputs: $message: FAIL"
    exit 1
}

read_db $::env(INPUTS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "no design in $::env(INPUTS_DB)"
}

# Nets driven by a cell output or a top input port
proc driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return 1
        }
    }
    return 0
}

set checked 0
set faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        incr checked
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "[$inst getName]/[$mterm getName] is on no net"
        } elseif {![driven $net]} {
            lappend faults "[$inst getName]/[$mterm getName] is on [$net getName], which nothing drives"
        }
    }
}

if {$checked == 0} {
    stop "no input pin found"
}
foreach fault [lrange $faults 0 19] {
    puts "inputs: $fault"
}
if {[llength $faults]} {
    stop "[llength $faults] of $checked inputs float"
}
puts "inputs $::env(INPUTS_LEVEL): $checked inputs, all on driven nets: PASS"
