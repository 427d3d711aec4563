# ==========================================================================
# drv_repair.tcl : slew and load limits on the extracted routes, one stage
# ==========================================================================

# Sourced by eco.tcl, which holds the procedures and the change lists that
# this stage adds to, with ::drv_stage naming it. Up to three passes. With
# ::drv_openroad, the slow corner is judged on OpenROAD's extraction, as
# sign-off judges it: on the routes of the EM repair's weak split buffers
# the layout tool's own extraction left slews of up to 0.58 ns unseen.

set pass 0
while {$pass < 3} {
    incr pass
    foreach {corner rules} [list ss_100C_1v60 $::env(RCX_SLOW_RULES) ff_n40C_1v95 $::env(RCX_FAST_RULES)] {
        extract_parasitics -ext_model_file $rules
        write_spef $folder/eco/$corner.routed.spef
        read_spef -corner $corner $folder/eco/$corner.routed.spef
    }
    if {$::drv_openroad} {
        read_openroad_slow $folder 1
    }
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "$level eco: $over slew and load limits over on the new routes ($::drv_stage, pass $pass)"
    if {$over == 0} {
        set_case_analysis 0 [get_ports {scan_en scan_mode}]
        break
    }
    set second [cell_masters $block]
    lock_cells $block PLACED LOCKED

    # A locked driver can only be buffered, which does not help one too
    # weak for its own output, so the drivers of the nets over a limit are
    # freed to be resized
    set freed {}
    foreach driver [limit_drivers $block] {
        if {[$driver getPlacementStatus] eq "LOCKED"} {
            $driver setPlacementStatus PLACED
            lappend freed [$driver getName]
        }
    }
    puts "$level eco: [llength [lsort -unique $freed]] drivers of those nets freed for resizing"

    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 5

    # Repair leaves a small hold buffer that drives a long wire as it is,
    # so a one- or two-size buffer still over its limit becomes a buf_4
    set swapped {}
    foreach driver [limit_drivers $block] {
        if {[regexp {^sky130_fd_sc_hd__(clk)?buf_[12]$} [[$driver getMaster] getName]]} {
            $driver setPlacementStatus PLACED
            replace_cell [$driver getName] sky130_fd_sc_hd__buf_4
            lappend swapped [$driver getName]
        }
    }
    puts "$level eco: [llength [lsort -unique $swapped]] weak buffers over a limit made buf_4"

    lassign [route_changes $block $second $top $folder/reports/eco_drc_${::drv_stage}_$pass.rpt] \
        added2 resized2 removed2 rerouted2
    set added    [concat $added $added2]
    set resized  [concat $resized $resized2]
    set removed  [concat $removed $removed2]
    set rerouted [expr {$rerouted + $rerouted2}]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
