#!/usr/bin/env tclsh
# ==========================================================================
# scan_shift.tcl : design includes of the scan and reset testbenches
# ==========================================================================

proc fail {message} {
    puts stderr "scan shift: $message"
    exit 1
}

# --------------------------------------------------------------------------
# Options
# --------------------------------------------------------------------------

set options [dict create -top "" -netlists "" -synthesized "" -chains "" -clocks "" \
                 -scan_enable "" -held_high "" -resets "" -out "" -renamed ""]
if {[llength $argv] % 2} {
    fail "options come in pairs: [dict keys $options]"
}
foreach {key value} $argv {
    if {![dict exists $options $key]} {
        fail "unknown option $key"
    }
    dict set options $key $value
}
dict for {key value} $options {
    if {$value eq "" && $key ni {-held_high -renamed}} {
        fail "option $key is missing"
    }
}
set top [dict get $options -top]

foreach file [concat [dict get $options -netlists] [dict get $options -synthesized] \
                  [list [dict get $options -chains]]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

# Ports and instances of every module, as [list PORTS INSTANCES]. An
# escaped name keeps its text without the backslash and the closing space.
proc read_netlists {files} {
    set ports     [dict create]
    set instances [dict create]
    set keywords  {module endmodule input output inout wire assign}

    foreach file $files {
        set channel [open $file]
        set module ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*module\s+(\S+)\s*\(} $line -> name]} {
                set module $name
                dict set ports $module {}
                dict set instances $module {}
            } elseif {[regexp {^\s*endmodule} $line]} {
                set module ""
            } elseif {$module eq ""} {
                continue
            } elseif {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction msb lsb name]} {
                if {$msb eq ""} {
                    set width 0
                } else {
                    set width [expr {abs($msb - $lsb) + 1}]
                }
                dict lappend ports $module [list $direction $name $width]
            } elseif {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell name]} {
                if {$cell ni $keywords} {
                    dict lappend instances $module [list $cell [string trimleft $name \\]]
                }
            }
        }
        close $channel
    }
    return [list $ports $instances]
}

# Every flop below a module, by path. A cell that is a module of the
# netlists is a level of its own, and its flops count under its name.
proc flops_below {instances module prefix} {
    set found {}
    foreach item [dict get $instances $module] {
        lassign $item cell name
        if {[dict exists $instances $cell]} {
            lappend found {*}[flops_below $instances $cell "$prefix$name/"]
        } elseif {[regexp {^sky130_fd_sc_hd__s?e?df} $cell]} {
            lappend found "$prefix$name"
        }
    }
    return $found
}

lassign [read_netlists [dict get $options -netlists]] ports instances
if {![dict exists $ports $top]} {
    fail "no module $top in [dict get $options -netlists]"
}
# A spare flop that a metal-only change took for a register stands for
# that register of the synthesized netlists: each line of the -renamed file
# gives a flop of the netlists and the register's name
set renamed [dict create]
if {[dict get $options -renamed] ne ""} {
    set channel [open [dict get $options -renamed]]
    while {[gets $channel line] >= 0} {
        if {[llength $line] == 0 || [string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 2} {
            fail "[dict get $options -renamed]: unparsed line: $line"
        }
        dict set renamed {*}$line
    }
    close $channel
}

proc synthesized_name {flop} {
    if {[dict exists $::renamed $flop]} {
        return [dict get $::renamed $flop]
    }
    return $flop
}

# Spare flops serve later fixes in metal and are in no chain. They are set
# aside by name, and the spare check holds them to their ties.
set netlist_flops [dict create]
set spare_flops 0
foreach flop [flops_below $instances $top ""] {
    if {[dict exists $renamed $flop]} {
        dict set netlist_flops $flop 1
        continue
    }
    if {[string match spare_* [lindex [split $flop /] end]]} {
        incr spare_flops
        continue
    }
    dict set netlist_flops $flop 1
}
foreach flop [dict keys $renamed] {
    if {![dict exists $netlist_flops $flop]} {
        fail "renamed flop $flop is not a flop of the netlists"
    }
}
puts "scan shift: $spare_flops spare flops set aside, [dict size $renamed] spare flops taken as registers"

# The synthesized netlists hold the same flops before scan insertion, and
# give the reset values
lassign [read_netlists [dict get $options -synthesized]] synthesized_ports synthesized_instances
if {![dict exists $synthesized_ports $top]} {
    fail "no module $top in [dict get $options -synthesized]"
}
set synthesized_flops [dict create]
foreach flop [flops_below $synthesized_instances $top ""] {
    dict set synthesized_flops $flop 1
}
set netlist_names {}
foreach flop [dict keys $netlist_flops] {
    lappend netlist_names [synthesized_name $flop]
}
if {[lsort [dict keys $synthesized_flops]] ne [lsort $netlist_names]} {
    fail "the synthesized netlists hold [dict size $synthesized_flops] flops and the netlists\
          [dict size $netlist_flops], not the same set"
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

proc port_bit {port} {
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit]} {
        return [list $base $bit]
    }
    return [list $port 0]
}

set chains  {}
set on_chain [dict create]
set channel [open [dict get $options -chains]]
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set flops [lassign $line name scan_in scan_out]
    if {![llength $flops]} {
        fail "$name holds no flop"
    }
    foreach flop $flops {
        if {[dict exists $on_chain $flop]} {
            fail "$flop stands in [dict get $on_chain $flop] and in $name"
        }
        if {![dict exists $netlist_flops $flop]} {
            fail "$name names $flop, which is not a flop of the netlist"
        }
        dict set on_chain $flop $name
    }
    lappend chains [list $name $scan_in $scan_out $flops]
}
close $channel

if {![llength $chains]} {
    fail "no chain in [dict get $options -chains]"
}

# A flop off every chain would never be flushed
set missing {}
foreach flop [dict keys $netlist_flops] {
    if {![dict exists $on_chain $flop]} {
        lappend missing $flop
    }
}
if {[llength $missing]} {
    fail "[llength $missing] flops of the netlist are on no chain, first [lindex $missing 0]"
}

# --------------------------------------------------------------------------
# Ports and resets
# --------------------------------------------------------------------------

set width [dict create]
set inputs {}
foreach port [dict get $ports $top] {
    lassign $port direction name bits
    dict set width $name [expr {max($bits, 1)}]
    if {$direction eq "input"} {
        lappend inputs $name
    }
}

set clocks [dict get $options -clocks]
foreach name [concat $clocks [dict get $options -scan_enable] [dict get $options -held_high]] {
    if {$name ni $inputs} {
        fail "$name is no input of $top"
    }
}

# Each reset pin is given with the clock of its domain, as pin:clock
set resets {}
set reset_clocks {}
foreach item [dict get $options -resets] {
    lassign [split $item :] pin clock
    if {$pin ni $inputs} {
        fail "reset $pin is no input of $top"
    }
    if {$clock ni $clocks} {
        fail "reset $pin names $clock, which is not one of the clocks $clocks"
    }
    lappend resets $pin
    lappend reset_clocks [lsearch -exact $clocks $clock]
}

# --------------------------------------------------------------------------
# Netlist include
# --------------------------------------------------------------------------

# Every part of a path is escaped, which is legal for plain names too
proc hierarchical {path} {
    join [lmap part [split $path /] {string cat "\\" $part " "}] .
}

proc quoted {names} {
    join [lmap name $names {string cat \" $name \"}] {, }
}

set lengths  [lmap chain $chains {llength [lindex $chain 3]}]
set in_bits  [lmap chain $chains {lindex [port_bit [lindex $chain 1]] 1}]
set out_bits [lmap chain $chains {lindex [port_bit [lindex $chain 2]] 1}]
set in_base  [lindex [port_bit [lindex $chains 0 1]] 0]
set out_base [lindex [port_bit [lindex $chains 0 2]] 0]

set offsets {}
set flops 0
foreach length $lengths {
    lappend offsets $flops
    incr flops $length
}

foreach chain $chains {
    foreach port [lrange $chain 1 2] expected [list $in_base $out_base] {
        lassign [port_bit $port] base bit
        if {$base ne $expected || ![dict exists $width $base] || $bit >= [dict get $width $base]} {
            fail "[lindex $chain 0] names $port, which is no bit of $top's $expected"
        }
    }
}

set folder        [dict get $options -out]
set reset_values  [file join $folder reset_values.mem]
file mkdir $folder

# Connection of one port, in the routed copies or the probe copies
proc connect {name direction routed} {
    global in_base out_base clocks resets options width
    set index [lsearch -exact $clocks $name]
    if {$index >= 0} {
        return [expr {$routed ? "clocks\[$index\] & running\[copy\]" : "clocks\[$index\]"}]
    }
    set index [lsearch -exact $resets $name]
    if {$index >= 0} {
        return "reset_pins\[copy\]\[$index\]"
    }
    if {$name eq [dict get $options -scan_enable]} {
        return [expr {$routed ? "scan_enable" : "1'b0"}]
    }
    if {$name in [dict get $options -held_high]} {
        return "'1"
    }
    if {$name eq $in_base} {
        return [expr {$routed ? "scan_in" : "'x"}]
    }
    if {$name eq $out_base && $routed} {
        return "scan_out\[copy\]"
    }
    if {$direction eq "input"} {
        return [expr {$routed ? "{[dict get $width $name]{data_level}}" : "'x"}]
    }
    return ""
}

proc instance {module_ports routed} {
    global top
    set connections {}
    foreach port $module_ports {
        lassign $port direction name
        lappend connections ".${name}([connect $name $direction $routed])"
    }
    return "        $top dut (\n            [join $connections ",\n            "]\n        );"
}

set out [open [file join $folder scan_shift_design.svh] w]
puts $out "// Written by scan_shift.tcl from [dict get $options -chains]"
puts $out ""
puts $out "localparam int    CHAINS        = [llength $chains];"
puts $out "localparam int    MAX_LENGTH    = [tcl::mathfunc::max {*}$lengths];"
puts $out "localparam int    FLOPS         = $flops;"
puts $out "localparam int    LENGTH \[CHAINS\]       = '{[join $lengths {, }]};"
puts $out "localparam int    OFFSET \[CHAINS\]       = '{[join $offsets {, }]};"
puts $out "localparam int    SCAN_IN_BIT \[CHAINS\]  = '{[join $in_bits {, }]};"
puts $out "localparam int    SCAN_OUT_BIT \[CHAINS\] = '{[join $out_bits {, }]};"
puts $out "localparam int    CLOCKS        = [llength $clocks];"
puts $out "localparam string CLOCK_NAMES \[CLOCKS\] = '{[quoted $clocks]};"
puts $out "localparam int    RESETS        = [llength $resets];"
puts $out "localparam string RESET_NAMES \[RESETS\] = '{[quoted $resets]};"
puts $out "localparam int    RESET_CLOCK \[RESETS\] = '{[join $reset_clocks {, }]};"
puts $out "localparam int    ROUNDS        = 3;"
puts $out "localparam int    COPIES        = 1 + ROUNDS * (RESETS + 1);"
puts $out "localparam string RESET_VALUES  = \"$reset_values\";"
puts $out "localparam string DESIGN        = \"$top\";"
puts $out ""
puts $out "logic \[CLOCKS-1:0\] clocks;"
puts $out "logic \[COPIES-1:0\] running;"
puts $out "logic \[RESETS-1:0\] reset_pins \[COPIES\];"
puts $out "logic scan_enable;"
puts $out "logic data_level;"
puts $out "logic \[[expr {[dict get $width $in_base] - 1}]:0\] scan_in;"
puts $out "wire  \[[expr {[dict get $width $out_base] - 1}]:0\] scan_out \[COPIES\];"
puts $out "string chain_names \[CHAINS\];"
puts $out "string flop_names \[CHAINS\]\[MAX_LENGTH\];"
puts $out "wire \[MAX_LENGTH-1:0\] taps \[COPIES\]\[CHAINS\];"
puts $out ""

# Copy 0 is shifted. Each round of the reset test has copies of its own,
# whose clocks run in that round alone, so that no state outside the
# chains (SRAM contents) differs between them before the capture. The first
# copy of a round is its reference and the copy r after it takes reset r at
# the capture edge. Every other input is common to all copies.
puts $out "for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy"
puts $out [instance [dict get $ports $top] 1]
puts $out ""
set index 0
foreach chain $chains {
    set position 0
    foreach flop [lindex $chain 3] {
        puts $out "    assign taps\[copy\]\[$index\]\[$position\] = dut.[hierarchical $flop].Q;"
        incr position
    }
    incr index
}
puts $out "end"
puts $out ""

puts $out "initial begin"
set index 0
foreach chain $chains {
    lassign $chain name scan_in scan_out flop_list
    puts $out "    chain_names\[$index\] = \"$name $scan_in to $scan_out\";"
    set position 0
    foreach flop $flop_list {
        puts $out "    flop_names\[$index\]\[$position\] = \"$flop\";"
        incr position
    }
    incr index
}
puts $out "end"
close $out

# --------------------------------------------------------------------------
# Probe include
# --------------------------------------------------------------------------

# One copy of the synthesized netlists for each reset, with every flop and
# every data input unknown, so that a flop is known after the capture edge
# only where that reset defines it. The RTL would not serve here, because
# an if on an unknown condition takes its else branch and makes registers
# look reset that are not.
set out [open [file join $folder reset_probe_design.svh] w]
puts $out "// Written by scan_shift.tcl from [dict get $options -chains]"
puts $out ""
puts $out "localparam int    FLOPS        = $flops;"
puts $out "localparam int    CLOCKS       = [llength $clocks];"
puts $out "localparam int    RESETS       = [llength $resets];"
puts $out "localparam string RESET_NAMES \[RESETS\] = '{[quoted $resets]};"
puts $out "localparam string RESET_VALUES = \"$reset_values\";"
puts $out "localparam string DESIGN       = \"$top\";"
puts $out ""
puts $out "logic \[CLOCKS-1:0\] clocks;"
puts $out "logic \[RESETS-1:0\] reset_pins \[RESETS\];"
puts $out "wire taps \[RESETS\]\[FLOPS\];"
puts $out ""
puts $out "for (genvar copy = 0; copy < RESETS; copy++) begin : g_copy"
puts $out [instance [dict get $synthesized_ports $top] 0]
puts $out ""
set index 0
foreach chain $chains {
    foreach flop [lindex $chain 3] {
        puts $out "    assign taps\[copy\]\[$index\] = dut.[hierarchical [synthesized_name $flop]].Q;"
        incr index
    }
}
puts $out "end"
close $out

puts "scan shift: $top, [llength $chains] chains of [join $lengths {, }] flops,\
      all [dict size $netlist_flops] flops of the netlist on a chain"
