# ==========================================================================
# model_slacks.tcl : worst slack at each port, flat or through the model
# ==========================================================================

# One session of the model check. Flat, the timer reads the hand-off
# netlist and parasitics; through the model, it reads the wrapper, whose one
# cell is the level's timing model. Both read the same constraints, with the
# level's derates, and write the worst setup and hold slack of the paths from
# each input or to each output against each of its clocks ("NA" where no
# path is timed).

foreach name {MODEL_VIEW MODEL_LIBS MODEL_NETLIST MODEL_TOP MODEL_SDC MODEL_PORTS MODEL_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "model check: FAIL, $name is not set"
        exit 1
    }
}
set view $::env(MODEL_VIEW)

proc fail {message} {
    puts "model check $::view: FAIL, $message"
    exit 1
}

proc step {what script} {
    if {[catch {uplevel 1 $script} message]} {
        fail "$what: [lindex [split $message \n] 0]"
    }
}

step "Liberty" {
    foreach lib $::env(MODEL_LIBS) {
        read_liberty $lib
    }
}
step "netlist" {
    read_verilog $::env(MODEL_NETLIST)
}
step "link" {
    if {![link_design -no_black_boxes $::env(MODEL_TOP)]} {
        error "$::env(MODEL_TOP) does not link"
    }
}
if {$view eq "flat"} {
    step "parasitics" {
        read_spef $::env(MODEL_SPEF)
    }
}
step "constraints" {
    read_sdc $::env(MODEL_SDC)
}

proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $ends]} {
        return NA
    }
    format %.5f [get_property [lindex $ends 0] slack]
}

set channel [open $::env(MODEL_PORTS)]
set out [open $::env(MODEL_OUT) w]
set count 0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] port clock direction
    set object [get_ports -quiet $port]
    if {![llength $object]} {
        fail "no port $port"
    }
    if {$direction eq "input"} {
        set range [list -from $object -to [get_clocks $clock]]
    } else {
        set range [list -from [get_clocks $clock] -to $object]
    }
    puts $out [join [list $port $clock $direction [worst {*}$range -path_delay max] \
        [worst {*}$range -path_delay min]] \t]
    incr count
}
close $channel
close $out
puts "model check $view: $count ports timed"
