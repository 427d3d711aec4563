# ==========================================================================
# repair.tcl : top buffering and timing repair before the tree
# ==========================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl

read_db build/mte_top/stitch.odb
read_sdc constraints/mte_top.func.sdc
source flow/common/ideal_clock.tcl

# scan_en is left free while placing, so that it gets a buffer tree and its
# paths to the scan flops and clock gates are timed with the functional ones
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal met1-met5
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Ports and electrical limits
# --------------------------------------------------------------------------

# Nets into the lanes end on pins that the antenna repair cannot protect
# from inside, so long nets are cut at 500 um, which keeps their metal
# within the antenna rule
buffer_ports -inputs -outputs

# --------------------------------------------------------------------------
# Lane resets
# --------------------------------------------------------------------------

# Synthesis hangs the lanes' rst_n pins at the end of the top's reset tree,
# which repair then threads through the top's own reset loads, later than
# the lanes' input budget allows. They get a tree of their own from the
# scan-mode reset mux: one buffer in the middle of the spine and one
# between each pair of lanes.
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set source [[[$block findInst u_lane0] findITerm rst_n] getNet]
set inversions 0
while {1} {
    set driver ""
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {__(inv|clkinv|buf|clkbuf)_} [[$driver getMaster] getName] -> kind]} {
        break
    }
    if {[string match *inv $kind]} {
        incr inversions
    }
    set source [[$driver findITerm A] getNet]
}
if {$inversions % 2 || $driver eq "" || ![string match *mux2* [[$driver getMaster] getName]]} {
    puts "mte_top: WARNING, the lanes' rst_n is not an even number of inversions from the reset mux; no lane reset tree"
} else {
    proc reset_buffer {name net x y} {
        set block [ord::get_db_block]
        set microns [[ord::get_db_tech] getDbUnitsPerMicron]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] $name]
        [$buffer findITerm A] connect $net
        set out [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $out
        $buffer setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
        $buffer setPlacementStatus PLACED
        return $out
    }

    # The mux drives two buffers only, the lanes' trunk and the root of the
    # top's own reset tree, and its net is held so that repair builds the top's
    # tree behind that root
    set top_loads [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    # Positions follow the lanes' rst_n pins: the root and the trunk in the
    # middle of the row, a branch between each pair of lanes, all in the
    # spine 25 to 45 um below the lanes
    set pin_x {}
    foreach index {0 1 2 3} {
        set lane [$block findInst u_lane$index]
        set box  [[$lane findITerm rst_n] getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
        set lane_y [expr {double([[$lane getBBox] yMin]) / $microns}]
    }
    set middle_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2}]
    set west_x   [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
    set east_x   [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]

    set top_root  [reset_buffer top_reset_root $source $middle_x [expr {$lane_y - 45}]]
    foreach iterm $top_loads {
        $iterm disconnect
        $iterm connect [[[$block findInst top_reset_root] findITerm X] getNet]
    }
    set trunk [reset_buffer lane_reset_trunk $source $middle_x [expr {$lane_y - 25}]]
    foreach {half x lanes} [list west $west_x {0 1} east $east_x {2 3}] {
        set branch [reset_buffer lane_reset_$half $trunk $x [expr {$lane_y - 25}]]
        foreach index $lanes {
            set pin [[$block findInst u_lane$index] findITerm rst_n]
            $pin disconnect
            $pin connect $branch
        }
    }
    set_dont_touch [get_cells {lane_reset_* top_reset_root}]
    set_dont_touch [get_nets [$source getName]]
}
global_connect
repair_design -max_wire_length 500

# --------------------------------------------------------------------------
# Setup
# --------------------------------------------------------------------------

repair_timing -setup

# Setup repair's new buffers can break the limits again
repair_design

report_stage build/mte_top/reports repair
write_db build/mte_top/repair.odb
