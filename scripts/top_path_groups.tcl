# ==========================================================================
# top_path_groups.tcl : top path groups of the floorplan study
# ==========================================================================

# Reads one stage's database with the functional constraints and prints the
# worst slack of the segment broadcast, hit return and counter write paths,
# the worst hold at the fast corner, the wire length and the clock spread.
# Estimates follow the stage: placement before the tree, global routes after.

source flow/common/setup.tcl
source flow/common/reports.tcl

set stage $::env(STUDY_STAGE)
read_db $::env(STUDY_DB)
if {$stage ne "placed"} {
    set ::clock_tree_built 1
}
read_sdc constraints/mte_top.func.sdc
if {$stage eq "placed"} {
    source flow/common/ideal_clock.tcl
} else {
    set_propagated_clock [all_clocks]
}
set_routing_layers -signal met1-met5
if {$stage eq "global_route"} {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc worst {args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {![llength $paths]} {
        error "no path for $args"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

set lanes    [get_cells u_lane*]
set counters [get_cells u_cnt*.u_macro]
set broadcast [worst -to [get_pins -of_objects $lanes -filter "direction == input" -regexp {.*/(seg|vtx)_.*}]]
set hits      [worst -from [get_pins -of_objects $lanes -filter "direction == output" -regexp {.*/(hit_.*|seg_ready)}]]
set writes    [worst -to [get_pins -of_objects $counters -regexp {.*/(din0|addr0|wmask0|csb0|web0).*}]]
set setup     [format %.3f [sta::worst_slack -max]]
set hold      [format %.3f [sta::worst_slack -min]]

set length 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] > 1} {
        set length [expr {$length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
}
set microns [[[ord::get_db_block] getTech] getDbUnitsPerMicron]

puts [format "study %s: broadcast %s hit_return %s counter_write %s setup %s hold %s hpwl_mm %.1f" \
    $stage $broadcast $hits $writes $setup $hold [expr {$length / $microns / 1000.0}]]
if {$stage ne "placed"} {
    file mkdir build/study
    report_clock_stage build/study $stage
}
