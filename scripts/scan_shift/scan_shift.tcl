#!/usr/bin/env tclsh
# ==========================================================================
# scan_shift.tcl : design include of the scan shift testbench
# ==========================================================================

proc fail {message} {
    puts stderr "scan shift: $message"
    exit 1
}

# --------------------------------------------------------------------------
# Options
# --------------------------------------------------------------------------

set options [dict create -top "" -netlists "" -chains "" -clocks "" -held_high "" -out ""]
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
    if {$value eq "" && $key ni {-held_high}} {
        fail "option $key is missing"
    }
}
set top [dict get $options -top]

foreach file [concat [dict get $options -netlists] [list [dict get $options -chains]]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

# Ports and instances of every module. An escaped name keeps its text
# without the backslash and the closing space.
set ports     [dict create]
set instances [dict create]
set keywords  {module endmodule input output inout wire assign}

foreach file [dict get $options -netlists] {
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

if {![dict exists $ports $top]} {
    fail "no module $top in [dict get $options -netlists]"
}

# Every flop below the top, by path. A cell that is a module of the
# netlists is a level of its own, and its flops count under its name.
proc flops_below {module prefix} {
    global instances
    set found {}
    foreach item [dict get $instances $module] {
        lassign $item cell name
        if {[dict exists $instances $cell]} {
            lappend found {*}[flops_below $cell "$prefix$name/"]
        } elseif {[regexp {^sky130_fd_sc_hd__s?e?df} $cell]} {
            lappend found "$prefix$name"
        }
    }
    return $found
}

set netlist_flops [dict create]
foreach flop [flops_below $top ""] {
    dict set netlist_flops $flop 1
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
# Include
# --------------------------------------------------------------------------

# Every part of a path is escaped, which is legal for plain names too
proc hierarchical {path} {
    join [lmap part [split $path /] {string cat "\\" $part " "}] .
}

set lengths  [lmap chain $chains {llength [lindex $chain 3]}]
set in_bits  [lmap chain $chains {lindex [port_bit [lindex $chain 1]] 1}]
set out_bits [lmap chain $chains {lindex [port_bit [lindex $chain 2]] 1}]
set in_base  [lindex [port_bit [lindex $chains 0 1]] 0]
set out_base [lindex [port_bit [lindex $chains 0 2]] 0]

set width [dict create]
foreach port [dict get $ports $top] {
    lassign $port direction name bits
    dict set width $name [expr {max($bits, 1)}]
}
foreach chain $chains {
    foreach port [lrange $chain 1 2] expected [list $in_base $out_base] {
        lassign [port_bit $port] base bit
        if {$base ne $expected || ![dict exists $width $base] || $bit >= [dict get $width $base]} {
            fail "[lindex $chain 0] names $port, which is no bit of $top's $expected"
        }
    }
}

set out [open [dict get $options -out] w]
puts $out "// Written from [dict get $options -chains]"
puts $out ""
puts $out "localparam int CHAINS        = [llength $chains];"
puts $out "localparam int MAX_LENGTH    = [tcl::mathfunc::max {*}$lengths];"
puts $out "localparam int LENGTH \[CHAINS\]       = '{[join $lengths {, }]};"
puts $out "localparam int SCAN_IN_BIT \[CHAINS\]  = '{[join $in_bits {, }]};"
puts $out "localparam int SCAN_OUT_BIT \[CHAINS\] = '{[join $out_bits {, }]};"
puts $out "localparam string DESIGN   = \"$top\";"
puts $out ""
puts $out "logic clock;"
puts $out "logic \[[expr {[dict get $width $in_base] - 1}]:0\] scan_in;"
puts $out "wire  \[[expr {[dict get $width $out_base] - 1}]:0\] scan_out;"
puts $out "string chain_names \[CHAINS\];"
puts $out "string flop_names \[CHAINS\]\[MAX_LENGTH\];"
puts $out "wire \[MAX_LENGTH-1:0\] taps \[CHAINS\];"
puts $out ""

# Clocks run together, held inputs stay high, and every other input is 0
set connections {}
foreach port [dict get $ports $top] {
    lassign $port direction name
    if {$name eq $in_base} {
        lappend connections ".${name}(scan_in)"
    } elseif {$name eq $out_base} {
        lappend connections ".${name}(scan_out)"
    } elseif {$name in [dict get $options -clocks]} {
        lappend connections ".${name}(clock)"
    } elseif {$name in [dict get $options -held_high]} {
        lappend connections ".${name}('1)"
    } elseif {$direction eq "input"} {
        lappend connections ".${name}('0)"
    } else {
        lappend connections ".${name}()"
    }
}
puts $out "$top dut ("
puts $out "    [join $connections ",\n    "]"
puts $out ");"
puts $out ""

set index 0
foreach chain $chains {
    set position 0
    foreach flop [lindex $chain 3] {
        puts $out "assign taps\[$index\]\[$position\] = dut.[hierarchical $flop].Q;"
        incr position
    }
    incr index
}
puts $out ""

puts $out "initial begin"
set index 0
foreach chain $chains {
    lassign $chain name scan_in scan_out flops
    puts $out "    chain_names\[$index\] = \"$name $scan_in to $scan_out\";"
    set position 0
    foreach flop $flops {
        puts $out "    flop_names\[$index\]\[$position\] = \"$flop\";"
        incr position
    }
    incr index
}
puts $out "end"
close $out

puts "scan shift: $top, [llength $chains] chains of [join $lengths {, }] flops,\
      all [dict size $netlist_flops] flops of the netlist on a chain"
