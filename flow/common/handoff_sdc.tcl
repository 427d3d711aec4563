# ==========================================================================
# handoff_sdc.tcl : stand-alone constraints of a level in one mode
# ==========================================================================

source flow/common/setup.tcl

read_db $::env(HANDOFF_DB)
foreach {corner spef} $::env(HANDOFF_SPEFS) {
    read_spef -corner $corner $spef
}

# The committed constraints place the port delays at the register nearest
# the routed tree's mean arrival at both corners. Written back by the timer,
# each delay names that register's clock pin, and the file needs no helper.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

set written $::env(HANDOFF_SDC).written
write_sdc $written

# --------------------------------------------------------------------------
# Library names
# --------------------------------------------------------------------------

# The writer binds drivers and derated cells to the libraries of this
# session, and repeats a derate once for each corner. The file is to serve
# every corner, so library names become wildcards and repeats are dropped.
set channel [open $written]
set text [read $channel]
close $channel

set lines [list "# Written by [info script] from $::env(HANDOFF_DB) and $::env(HANDOFF_CONSTRAINTS)"]
set seen  [dict create]
foreach line [split [string trimright $text \n] \n] {
    regsub {(set_driving_cell.*) -library \S+} $line {\1} line
    regsub -all {(get_lib_cells \{)[^/\}]+/} $line {\1*/} line
    if {[string match set_* $line] && ![string match *\\ $line]} {
        if {[dict exists $seen $line]} {
            continue
        }
        dict set seen $line 1
    }
    lappend lines $line
}

set channel [open $::env(HANDOFF_SDC) w]
puts $channel [join $lines \n]
close $channel
file delete $written
