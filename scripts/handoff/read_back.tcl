# ==========================================================================
# read_back.tcl : hand-off netlist, parasitics and constraints in the timer
# ==========================================================================

foreach name {READBACK_LEVEL READBACK_MODE READBACK_CORNER READBACK_LIBS READBACK_NETLIST READBACK_SPEF
              READBACK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff: FAIL, $name is not set"
        exit 1
    }
}

set level $::env(READBACK_LEVEL)
set label "$level $::env(READBACK_MODE) $::env(READBACK_CORNER)"

proc fail {message} {
    puts "handoff $::label: FAIL, $message"
    exit 1
}

# Any error of a reader fails the check
proc step {what script} {
    if {[catch {uplevel 1 $script} message]} {
        fail "$what: [lindex [split $message \n] 0]"
    }
}

foreach file [concat $::env(READBACK_LIBS) $::env(READBACK_NETLIST) $::env(READBACK_SPEF) $::env(READBACK_SDC)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# --------------------------------------------------------------------------
# Constraints stand alone
# --------------------------------------------------------------------------

# A hand-off file that sources another file, or calls a procedure that only
# the build defines, would not load at the receiving end
set channel [open $::env(READBACK_SDC)]
set sdc_text [read $channel]
close $channel
set number 0
foreach line [split $sdc_text \n] {
    incr number
    if {[regexp {^\s*source\s} $line] || [regexp {mean_arrival|mean_clock_arrival} $line]} {
        fail "$::env(READBACK_SDC) line $number does not stand alone: [string trim $line]"
    }
}

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

# Cells and blocks link from their Liberty, so no LEF is read
step "Liberty" {
    foreach lib $::env(READBACK_LIBS) {
        read_liberty $lib
    }
}
step "netlist" {
    read_verilog $::env(READBACK_NETLIST)
}
step "link" {
    if {![link_design -no_black_boxes $level]} {
        error "$level does not link, or names a cell that no Liberty holds"
    }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

step "constraints" {
    read_sdc $::env(READBACK_SDC)
}

# The timer only warns about an object that matches nothing, so every name
# in the file is looked up once more
set missing {}
foreach {- command name} [regexp -all -inline \
        {\[(get_ports|get_pins|get_nets|get_cells|get_clocks|get_lib_cells) \{([^\}]+)\}\]} $sdc_text] {
    if {![llength [$command -quiet $name]] && "$command $name" ni $missing} {
        lappend missing "$command $name"
    }
}
if {[llength $missing]} {
    fail "[llength $missing] names of the constraints match nothing: [join [lrange $missing 0 4] {, }]"
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

step "parasitics" {
    read_spef $::env(READBACK_SPEF)
}

# Every net of the file must be a net of the netlist. The file escapes
# the brackets and dots of plain names, which the timer shows bare.
set known [dict create]
foreach net [get_nets -hierarchical *] {
    dict set known [get_full_name $net] 1
}

set names     [dict create]
set unknown   {}
set spef_nets 0
set channel [open $::env(READBACK_SPEF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set names *$index $name
    } elseif {[regexp {^\*D_NET (\S+) } $line -> name]} {
        incr spef_nets
        if {[dict exists $names $name]} {
            set name [dict get $names $name]
        }
        regsub -all {\\(.)} $name {\1} name
        if {![dict exists $known $name]} {
            lappend unknown $name
        }
    }
}
close $channel
if {!$spef_nets} {
    fail "no net in $::env(READBACK_SPEF)"
}
if {[llength $unknown]} {
    fail "[llength $unknown] nets of the parasitics are not in the netlist: [join [lrange $unknown 0 4] {, }]"
}

# Every driver with a load must have parasitics. A driver without any is
# let pass only where nothing listens (an unused carry output, a load cell
# of the clock tree), since such a net has no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no parasitic annotation report"
}
if {$partial > 0} {
    fail "$partial drivers have parasitics in part only"
}

set open_outputs 0
set unwired {}
set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1]
foreach pin_name [regexp -all -inline {\S+} $listed] {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $pin_name]
    }
    if {![llength $pin]} {
        fail "unparsed driver '$pin_name' in the annotation report"
    }
    set loads 0
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
        lappend unwired "[get_full_name $net] (driver $pin_name)"
    } else {
        incr open_outputs
    }
}
if {$open_outputs + [llength $unwired] != $unannotated} {
    fail "the annotation report counts $unannotated drivers and lists [expr {$open_outputs + [llength $unwired]}]"
}
if {[llength $unwired]} {
    fail "[llength $unwired] driven nets have no parasitics: [join [lrange $unwired 0 4] {, }]"
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

# Slack is shown, not judged here. A file that times nothing reads an
# infinite slack, which fails.
foreach side {max min} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    if {![regexp "worst slack $side (\\S+)" $text -> slack($side)] || ![string is double -strict $slack($side)]
        || abs($slack($side)) > 1e6} {
        fail "no worst $side slack in \"[string trim $text]\""
    }
}

puts "handoff $label: $spef_nets nets with parasitics, $open_outputs open outputs,\
      setup $slack(max) ns, hold $slack(min) ns, PASS"
