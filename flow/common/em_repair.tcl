# ==========================================================================
# em_repair.tcl : EM loads of data nets on the routed database, one pass
# ==========================================================================

# Sourced by eco.tcl, which holds the procedures and the change lists that
# this pass adds to. Each pass runs up to four rounds.

set round 0
while {$round < 4} {
    incr round
    read_extraction $folder routed 1
    read_openroad_slow $folder 2
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set over {}
    foreach item [load_violations] {
        lassign $item name pin limit load
        if {[regexp {^(clk_(core|axi)_|clkbuf_)} $name]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        # Judged against the library's EM load, not against a limit that an
        # earlier round set on the pin for the load as extracted
        set key "[[$inst getMaster] getName] $pin"
        if {![dict exists $::em_bounds $key]} {
            error "em_repair: no EM load for $key in $::env(EM_BOUND_TABLE)"
        }
        set bound [expr {$::em_load_share * [dict get $::em_bounds $key]}]
        if {$load > $bound} {
            lappend over [list $inst $pin [expr {$bound / $load}]]
        }
    }
    puts "$level eco: [llength $over] drivers over their EM load with couplings counted twice (pass $::em_pass, round $round)"
    foreach item $over {
        puts [format "$level eco:   %s/%s (%s) at %.0f%% of its EM load" [[lindex $item 0] getName] [lindex $item 1] \
            [[[lindex $item 0] getMaster] getName] [expr {100.0 * $::em_load_share / [lindex $item 2]}]]
    }
    read_extraction $folder routed 1
    if {![llength $over]} {
        set_case_analysis 0 [get_ports {scan_en scan_mode}]
        break
    }
    foreach item $over {
        lassign $item inst pin share
        set driver [get_pins [$inst getName]/$pin]
        set load [get_property [get_nets -of_objects $driver] capacitance]
        set_max_capacitance [expr {0.9 * $share * $load}] $driver
    }
    set fifth [cell_masters $block]
    lock_cells $block PLACED LOCKED
    foreach item $over {
        [lindex $item 0] setPlacementStatus PLACED
    }
    # The buffers that split a net are of four sizes or fewer, whose edges
    # are slow enough that the long pieces of a coupled net stay within
    # their EM loads: buf_6 splits came out over them again, round by round
    global_route -start_incremental
    set_dont_use $::em_strong_cells
    repair_design -slew_margin 10 -cap_margin 5
    unset_dont_use $::em_strong_cells
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    lassign [route_changes $block $fifth $top $folder/reports/eco_drc_em${::em_pass}_$round.rpt] \
        added5 resized5 removed5 rerouted5
    set added    [concat $added $added5]
    set resized  [concat $resized $resized5]
    set removed  [concat $removed $removed5]
    set rerouted [expr {$rerouted + $rerouted5}]
}
read_extraction $folder routed 1
set changes [expr {[llength $added] + [llength $resized] + [llength $removed]}]

