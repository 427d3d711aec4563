#!/usr/bin/env tclsh
# ==========================================================================
# break_reset_bypass.tcl : netlist copy without one reset's scan bypass
# ==========================================================================

# Every cell that the reset pin reaches through buffers and inverters, other
# than the synchronizer's own flops, reads the released pin instead. In scan
# mode the domain then never sees the pin, while the synchronizer still
# samples it.

if {[llength $argv] != 3} {
    puts stderr "usage: break_reset_bypass.tcl NETLIST PIN SYNCHRONIZER"
    exit 1
}
lassign $argv netlist pin synchronizer

set channel [open $netlist]
set text [read $channel]
close $channel

# --------------------------------------------------------------------------
# Statements and their pins
# --------------------------------------------------------------------------

set statements [split $text ";"]
set cells {}
set index 0
foreach statement $statements {
    if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
        set pins [dict create]
        foreach {all pin_name net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            dict set pins $pin_name $net
        }
        lappend cells [list $index $cell [string trimleft $name \\] $pins]
    }
    incr index
}

# --------------------------------------------------------------------------
# Buffer tree of the pin
# --------------------------------------------------------------------------

# Each net of the tree with its polarity, 0 where it follows the pin and 1
# where an odd number of inverters lies between
proc repeater {cell} {
    if {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} $cell]} {
        return [list X 0]
    }
    if {[regexp {__(inv|clkinv)_\d+$} $cell]} {
        return [list Y 1]
    }
    return {}
}

set tree [dict create $pin 0]
set grown 1
while {$grown} {
    set grown 0
    foreach item $cells {
        lassign $item index cell name pins
        set kind [repeater $cell]
        if {![llength $kind] || ![dict exists $pins A] || ![dict exists $pins [lindex $kind 0]]} {
            continue
        }
        lassign $kind output inverts
        set input [string trim [dict get $pins A]]
        set net [string trim [dict get $pins $output]]
        if {[dict exists $tree $input] && ![dict exists $tree $net]} {
            dict set tree $net [expr {[dict get $tree $input] ^ $inverts}]
            set grown 1
        }
    }
}

# --------------------------------------------------------------------------
# Sinks tied off
# --------------------------------------------------------------------------

# A sink reads the released pin (1) at its own polarity
set broken 0
foreach item $cells {
    lassign $item index cell name pins
    if {[llength [repeater $cell]] || [string match "$synchronizer.*" $name]} {
        continue
    }
    set statement [lindex $statements $index]
    foreach {pin_name net} $pins {
        set trimmed [string trim $net]
        if {$pin_name ni {X Y Q Q_N GCLK} && [dict exists $tree $trimmed]} {
            set level [expr {1 ^ [dict get $tree $trimmed]}]
            set statement [string map [list ".$pin_name\($net\)" ".$pin_name\(1'b$level\)"] $statement]
            puts stderr "break_reset_bypass: $name ($cell) pin $pin_name tied to $level, was $trimmed"
            incr broken
        }
    }
    lset statements $index $statement
}

if {$broken == 0} {
    puts stderr "break_reset_bypass: $pin reaches no cell outside $synchronizer"
    exit 1
}
puts -nonewline [join $statements ";"]
