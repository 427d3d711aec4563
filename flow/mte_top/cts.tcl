# ==========================================================================
# cts.tcl : top clock trunks, taps, trees and timing repair on them
# ==========================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/clock_tree.tcl

read_db build/mte_top/spares.odb
read_sdc constraints/mte_top.func.sdc
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal met1-met5
estimate_parasitics -placement

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The trunks follow the free rows between the macros: up the west column,
# east along the spine under the lanes and along the channel between the
# buffer row and the counter row

set lanes {}
set counter_top    0
set counter_bottom inf
set buffer_top     0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[[$inst getMaster] getName] eq "mte_lane"} {
        set pin [[$inst findITerm clk_core] getBBox]
        lappend lanes [list $inst [um [expr {([$pin xMin] + [$pin xMax]) / 2}]] [um [$box yMin]]]
    } elseif {[string match u_cnt* $name] && [[$inst getMaster] isBlock]} {
        set counter_top    [expr {max($counter_top, [um [$box yMax]])}]
        set counter_bottom [expr {min($counter_bottom, [um [$box yMin]])}]
    } elseif {[string match u_sbuf* $name] && [[$inst getMaster] isBlock]} {
        set buffer_top [expr {max($buffer_top, [um [$box yMax]])}]
    }
}
set lanes      [lsort -real -index 1 $lanes]
set lane_y     [lindex $lanes 0 2]
set spine_y    [expr {($counter_top + $lane_y) / 2}]
set channel_y  [expr {($buffer_top + $counter_bottom) / 2}]
set core_y     [um [[$block getCoreArea] yMin]]

set core_port  [$block findBTerm clk_core]
set axi_port   [$block findBTerm clk_axi]
set core_x     [um [[$core_port getBBox] xMin]]
set axi_x      [um [[$axi_port getBBox] xMin]]

# Trunk buffers. Every trunk net's charge passes through the 0.14 um pin
# wire of its driver, so each net is held to the load that keeps that
# wire within its EM limit (specification section 19.8): a clkbuf_16 with
# about 0.12 pF, counting couplings twice. Trunk wires in the core carry
# 0.25 to 0.3 fF/um so counted, and those along the die's west edge,
# where no other wire runs, 0.12 to 0.13 fF/um, which sets the longest
# stage of each. Where a run leaves a node beside another, it starts with
# a buffer of its own at the node. The channel, where the top's registers
# crowd the wires most (up to 0.33 fF/um), has stages of 240 um, at which
# none of its nets came near the limit; at 260 and 280 um some came out
# at 99 to 101%. Each of the
# AXI run's stages crosses a sample buffer macro, about 740 um at 0.17 to
# 0.18 fF/um, which a clkbuf_16 drove at 98% of its limit and a clkbuf_8
# drives with the same charge over a slower edge.
set edge_step  1000.0
set step       330.0
set channel_step 240.0
set axi_cell   sky130_fd_sc_hd__clkbuf_8
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set tap_cell   sky130_fd_sc_hd__clkbuf_8

# --------------------------------------------------------------------------
# clk_core trunk
# --------------------------------------------------------------------------

# From the corner up the west column to the spine, with the channel branch
# leaving where the column crosses the channel
set core_net   [$core_port getNet]
set core_sinks [net_sinks $core_net]

set root [trunk_buffer clk_core_root $trunk_cell $core_x [expr {$core_y + 8}] $core_net]
set column_low  [trunk_run clk_core_column $trunk_cell [trunk_net $root] \
    $core_x [expr {$core_y + 8}] $core_x $channel_y $edge_step]
set column_high [trunk_run clk_core_column_upper $trunk_cell [trunk_net [lindex $column_low end 0]] \
    $core_x $channel_y $core_x $spine_y $edge_step]

# The lane clocks leave the spine as an H, so that the four lane pins lie
# equally far from its centre. The spine ends open at the centre, where
# each arm starts with a buffer of its own, and each arm ends open where
# the lane taps of its two lanes stand, each tap driving its lane's pin.
set lane_x     [lmap lane $lanes {lindex $lane 1}]
set centre_x   [expr {([lindex $lane_x 0] + [lindex $lane_x end]) / 2}]
set spine      [trunk_run clk_core_spine $trunk_cell [trunk_net [lindex $column_high end 0]] \
    $core_x $spine_y $centre_x $spine_y $step 0 1]
set spine_end  [trunk_net [lindex $spine end 0]]

set west_x     [expr {([lindex $lane_x 0] + [lindex $lane_x 1]) / 2}]
set east_x     [expr {([lindex $lane_x 2] + [lindex $lane_x 3]) / 2}]
set arm_y      [expr {$lane_y - 12}]
set west       [trunk_run clk_core_west $trunk_cell $spine_end $centre_x $spine_y $west_x $spine_y $step 1 1]
set east       [trunk_run clk_core_east $trunk_cell $spine_end $centre_x $spine_y $east_x $spine_y $step 1 1]

set lane_taps {}
foreach lane $lanes half [list $west $west $east $east] arm_x [list $west_x $west_x $east_x $east_x] {
    lassign $lane inst pin_x
    set index  [string range [$inst getName] 6 end]
    set tap    [trunk_buffer clk_core_lane${index}_tap $tap_cell $arm_x $spine_y [trunk_net [lindex $half end 0]]]
    set iterm  [$inst findITerm clk_core]
    $iterm disconnect
    $iterm connect [trunk_net $tap]
    lappend lane_taps $tap
}

# The channel branch runs east as far as the top's own registers reach
set top_sinks {}
set east_end  $core_x
foreach sink $core_sinks {
    lassign $sink iterm x y
    if {[[[$iterm getInst] getMaster] getName] eq "mte_lane"} {
        continue
    }
    lappend top_sinks $sink
    if {$y < $counter_top} {
        set east_end [expr {max($east_end, $x)}]
    }
}
set channel [trunk_run clk_core_channel $trunk_cell [trunk_net [lindex $column_low end 0]] \
    $core_x $channel_y $east_end $channel_y $channel_step 1]

# --------------------------------------------------------------------------
# clk_core taps
# --------------------------------------------------------------------------

# The top's registers are gathered in squares of 400 um, each with a tap at
# its centre fed from the nearest trunk buffer. Each clock gate has a tap of
# its own, since the tree builder does not balance a gated tree against the
# tap's other registers. Each tap keeps the clock pins of its registers, by
# which it is balanced.
set nodes [concat $column_low $column_high $spine $west $east $channel]
set registers {}
set gates {}
set srams {}
foreach sink $top_sinks {
    set master [[[lindex $sink 0] getInst] getMaster]
    if {[regexp {__sdlclkp_} [$master getName]]} {
        lappend gates $sink
    } elseif {[$master isBlock]} {
        lappend srams $sink
    } else {
        lappend registers $sink
    }
}

set top_taps {}
set index 0
foreach group [sink_groups $registers 400.0 24] {
    set tap [group_tap clk_core_tap$index $tap_cell $nodes $group]
    lappend top_taps [list $tap [lmap sink $group {lindex $sink 0}]]
    incr index
}
foreach gate $gates {
    set gated [lmap sink [net_sinks [[[[lindex $gate 0] getInst] findITerm GCLK] getNet]] {lindex $sink 0}]
    set tap [group_tap clk_core_tap$index sky130_fd_sc_hd__clkbuf_8 $nodes [list $gate]]
    lappend top_taps [list $tap $gated]
    incr index
}

# Each SRAM clock pin has a tap of its own beside it, balanced like the
# registers' taps. The tree builder would give the macros a tree of their
# own, clocked well ahead of the registers.
foreach sram $srams {
    set tap [group_tap clk_core_tap$index sky130_fd_sc_hd__clkbuf_8 $nodes [list $sram]]
    lappend top_taps [list $tap [list [lindex $sram 0]]]
    incr index
}

# --------------------------------------------------------------------------
# clk_axi trunk and tap
# --------------------------------------------------------------------------

# Along the bottom rows to the AXI slave, over the sample buffers on the
# top layer, where no other wire runs beside it. Buffers stand in the
# rows between the macros that the run crosses, and at most step um apart
# beyond them. The AXI slave's taps stand near the run's end and hang on
# its last net.
set axi_net   [$axi_port getNet]
set axi_sinks [net_sinks $axi_net]
lassign [sink_centre $axi_sinks] axi_sink_x axi_sink_y
set axi_y     [expr {$core_y + 16}]

set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[um [$box yMin]] <= $axi_y && $axi_y <= [um [$box yMax]]} {
            lappend spans [list [um [$box xMin]] [um [$box xMax]]]
        }
    }
}
set spans [lsort -real -index 0 $spans]

# Each macro is crossed from a buffer just before it, where the free rows
# ahead of it are longer than half a step, to one just after it
proc free_stops {from to step} {
    set count [expr {int(ceil(($to - $from) / $step))}]
    set stops {}
    for {set i 1} {$i <= $count} {incr i} {
        lappend stops [expr {$from + ($to - $from) * $i / double($count)}]
    }
    return $stops
}
set stops {}
set here  $axi_x
foreach span $spans {
    lassign $span low high
    if {$high <= $here || $low >= $axi_sink_x} {
        continue
    }
    if {$low - 2 - $here > $step / 2} {
        set stops [concat $stops [free_stops $here [expr {$low - 2}] $step]]
    }
    set here [expr {$high + 2}]
    lappend stops $here
}
if {$axi_sink_x - $here > $step / 2} {
    set stops [concat $stops [free_stops $here $axi_sink_x $step]]
}

set axi_root  [trunk_buffer clk_axi_root $axi_cell $axi_x $axi_y $axi_net]
set axi_nodes {}
set input     [trunk_net $axi_root]
set i 0
foreach x $stops {
    set inst [trunk_buffer clk_axi_run_[incr i] $axi_cell $x $axi_y $input]
    lappend axi_nodes [list $inst $x $axi_y]
    set input [trunk_net $inst]
}

# The AXI clock's registers away from the slave, in the channel, get taps
# of their own, fed by branches, rather than a long net of the slave's tree
foreach group [sink_groups $axi_sinks 300.0 8] {
    lassign [sink_centre $group] x y
    set near 0
    foreach node $axi_nodes {
        lassign $node inst node_x node_y
        if {abs($node_x - $x) + abs($node_y - $y) < 150.0} {
            set near 1
        }
    }
    set tap [group_tap clk_axi_tap$index $tap_cell $axi_nodes $group $near]
    lappend top_taps [list $tap [lmap sink $group {lindex $sink 0}]]
    incr index
}
puts "mte_top: clk_axi run of [llength $axi_nodes] buffers at x [join [lmap x $stops {format %.0f $x}] {, }] um, y [format %.0f $axi_y] um"

# --------------------------------------------------------------------------
# Trunk wiring
# --------------------------------------------------------------------------

# Trunk nets run on the upper layers at double spacing. A double width
# added as much capacitance as it took resistance, which an EM-bounded
# stage does not need. Taps stay plain, since a wide wire into a lane pin
# breaks the antenna rule there.
create_ndr -name clock_trunk -width *1 -spacing *2
foreach inst [$block getInsts] {
    if {[regexp {^clk_(core|axi)_} [$inst getName]]} {
        set net [trunk_net $inst]
        if {![regexp {_tap[0-9]*$} [$inst getName]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            set_net_routing -layers met3-met5 [get_nets [$net getName]]
        }
    }
}
detailed_placement

puts [format "mte_top: clk_core trunk %d buffers, %d lane taps, %d register, gate and SRAM taps; clk_axi trunk %d buffers" \
    [expr {1 + [llength $column_low] + [llength $column_high] + [llength $spine] + [llength $west] \
           + [llength $east] + [llength $channel]}] \
    [llength $lane_taps] [expr {[llength $top_taps] - 1}] [expr {1 + [llength $axi_nodes]}]]

# --------------------------------------------------------------------------
# Register trees
# --------------------------------------------------------------------------

set small_gates [buffer_small_gates sky130_fd_sc_hd__clkbuf_4]
puts "mte_top: $small_gates clock gates buffered ahead of the trees"

set tree_nets [concat [lmap tap $top_taps {[trunk_net [lindex $tap 0]] getName}] \
                      [lmap net [gated_clock_nets] {$net getName}]]
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# A gated tree whose registers lie on both sides of the counter row took a
# 500 um wire across it, whose routed slew broke the 0.5 ns clock limit at
# its leaf buffers (the hit merge's write-back registers of bank 1,
# sign-off at ss), so the trees keep their cells within 300 um of each
# other. Their slew aim stays the libraries': at 0.35 ns the register pins
# saw 230 ps at tt against sign-off's 150 ps.
#
# The cells of the trees drive at most 0.75 of their load limits, which the
# flow's libraries set to their EM loads: at the limits themselves two nets
# of a gated tree came out at 103 and 104% of their EM limit, and at 0.8
# one at 101 to 105%, since a driver's edge under a long wire is sharper
# than under its load lumped. A leaf's registers lie within 150 um of each
# other: without that bound one leaf drove two registers 450 um apart, at
# 134% of its limit.
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -max_skew 0.15 \
    -distance_between_buffers 300 -sink_buffer_max_cap_derate 0.75 -sink_clustering_max_diameter 150

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Balance with the lanes
# --------------------------------------------------------------------------

# The lanes' registers sit a lane tree behind the lane pins. Every tap of
# the top is delayed until its registers arrive with the lanes' at ss, or
# with the latest tap if that is later, and the lanes then wait for it too.
# Coarse delay cells come first and clock buffers trim.
proc lane_mean_arrival {lanes corner} {
    set sum 0.0
    foreach lane $lanes {
        set pin [get_pins [[lindex $lane 0] getName]/clk_core]
        lassign [block_tree_latency mte_lane $corner [get_property $pin slew_max_rise]] early late
        set sum [expr {$sum + [clock_arrival $pin $corner] + ($early + $late) / 2}]
    }
    expr {$sum / [llength $lanes]}
}

set corner ss_100C_1v60
set lane_arrival [lane_mean_arrival $lanes $corner]
puts [format "mte_top: lanes at %.3f ns before balancing (%s)" $lane_arrival $corner]

set samples {}
foreach tap $top_taps {
    lassign $tap inst iterms
    set pins {}
    foreach iterm $iterms {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK clk0 clk1}} {
            lappend pins [get_pins [[$iterm getInst] getName]/$pin]
        }
    }
    set every  [expr {max(1, [llength $pins] / 40)}]
    set sample {}
    for {set i 0} {$i < [llength $pins]} {incr i $every} {
        lappend sample [lindex $pins $i]
    }
    dict set samples [$inst getName] $sample
}

set target $lane_arrival
foreach tap $top_taps {
    set inst [lindex $tap 0]
    set arrival [tap_arrival [dict get $samples [$inst getName]] $corner]
    puts [format "mte_top: %s at %.3f ns before balancing, sampled at %d registers" \
        [$inst getName] $arrival [llength [dict get $samples [$inst getName]]]]
    set target [expr {max($target, $arrival)}]
}

# One cell a round goes ahead of each tap that is still early by most of a
# cell's delay, until none is
foreach {master delay} {sky130_fd_sc_hd__clkdlybuf4s25_1 0.45 sky130_fd_sc_hd__clkbuf_2 0.15} {
    for {set round 0} {$round < 12} {incr round} {
        set added 0
        foreach tap $top_taps {
            set inst [lindex $tap 0]
            if {$target - [tap_arrival [dict get $samples [$inst getName]] $corner] > 0.7 * $delay} {
                delay_tap $inst $master 1
                incr added
            }
        }
        if {$target - $lane_arrival > 0.7 * $delay} {
            foreach tap $lane_taps {
                delay_tap $tap $master 1
            }
            set lane_arrival [lane_mean_arrival $lanes $corner]
            incr added
        }
        if {!$added} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
}

# Trunks, taps and delays stay as built from here on
set_dont_touch [get_cells {clk_core_* clk_axi_*}]

foreach tap $top_taps {
    set inst [lindex $tap 0]
    puts [format "mte_top: %s at %.3f ns against %.3f ns (%s)" [$inst getName] \
        [tap_arrival [dict get $samples [$inst getName]] $corner] $target $corner]
}

# --------------------------------------------------------------------------
# Constraints on the built trees
# --------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/mte_top.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Setup and hold
# --------------------------------------------------------------------------

repair_timing -setup

# Hold is repaired at both corners with 0.1 ns in hand for the wires to come
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage build/mte_top/reports cts
report_clock_stage build/mte_top/reports cts

write_db build/mte_top/cts.odb
