# ==========================================================================
# stitch.tcl : top scan chains through the lanes
# ==========================================================================

source flow/common/setup.tcl
source flow/common/clock_tree.tcl
source flow/common/scan_stitch.tcl

read_db build/mte_top/global_place.odb

set block [ord::get_db_block]

# Bands of eight rows, about 22 um
set band  [expr {8 * 2.72}]

# --------------------------------------------------------------------------
# Lane chains
# --------------------------------------------------------------------------

# Chain 2i+j of the top ends in chain j of lane i. The lane's own record
# gives each lane chain's flops.
set lane_chains {}
set file [open build/mte_lane/scan_chains.txt]
foreach line [split [string trim [read $file]] \n] {
    dict set lane_chains [string range [lindex $line 0] 5 end] [lrange $line 3 end]
}
close $file

# --------------------------------------------------------------------------
# Flops by clock
# --------------------------------------------------------------------------

set core_flops {}
set axi_flops  {}
foreach flop [scan_flops] {
    switch [scan_flop_clock $flop] {
        clk_core { lappend core_flops $flop }
        clk_axi  { lappend axi_flops $flop }
        default  { error "no clock port behind [$flop getName]" }
    }
}

# --------------------------------------------------------------------------
# Balance
# --------------------------------------------------------------------------

# All nine chains get the same length, lane flops counted in. Chain 8 takes
# every clk_axi flop and the clk_core flops nearest the AXI slave, and the
# other chains share the rest of the clk_core flops.
set total [expr {[llength $core_flops] + [llength $axi_flops]}]
foreach chain {0 1 2 3 4 5 6 7} {
    incr total [llength [dict get $lane_chains [expr {$chain % 2}]]]
}
set length [expr {int(ceil($total / 9.0))}]
set chain8_core [expr {$length - [llength $axi_flops]}]
if {$chain8_core < 0} {
    error "chain 8 holds [llength $axi_flops] clk_axi flops, over the chain length of $length"
}

# clk_core flops by distance from the AXI slave's flops
set axi_x 0.0
set axi_y 0.0
foreach flop $axi_flops {
    lassign [scan_position $flop] x y
    set axi_x [expr {$axi_x + $x / [llength $axi_flops]}]
    set axi_y [expr {$axi_y + $y / [llength $axi_flops]}]
}
set ranked {}
foreach flop $core_flops {
    lassign [scan_position $flop] x y
    lappend ranked [list [expr {abs($x - $axi_x) + abs($y - $axi_y)}] $flop]
}
set ranked [lsort -real -index 0 $ranked]
set chain8_flops [lmap item [lrange $ranked 0 [expr {$chain8_core - 1}]] {lindex $item 1}]
set shared_flops [lmap item [lrange $ranked $chain8_core end] {lindex $item 1}]

# The rest go west to east, so that each lane's chains take the flops
# nearest it
set ranked {}
foreach flop $shared_flops {
    lappend ranked [list [lindex [scan_position $flop] 0] $flop]
}
set shared_flops [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]

# --------------------------------------------------------------------------
# Chains 0 to 7
# --------------------------------------------------------------------------

# Each runs north from its scan input on the south edge to its lane's scan
# input on the lane's south edge, then through the lane chain into the top
# flop nearest the lane, which drives the scan output. A lane pin driving
# the port directly would leave the lane no share of the shift cycle, since
# the port's own budget takes half of it.
set record {}
# A reset synchronizer's first stage feeds its second stage alone, so in a
# chain part the second stage follows it at once, and the part does not end
# on the first stage, whose output would then leave for a lane's scan_in
proc keep_stages_together {order} {
    foreach first [lsearch -all -inline -glob [lmap inst $order {$inst getName}] *stage1*] {
        set second [string map {stage1 stage2} $first]
        set names  [lmap inst $order {$inst getName}]
        set at     [lsearch -exact $names $second]
        if {$at >= 0} {
            set flop  [lindex $order $at]
            set order [lreplace $order $at $at]
            set names [lreplace $names $at $at]
            set order [linsert $order [expr {[lsearch -exact $names $first] + 1}] $flop]
        }
    }
    scan_keep_first_stage_inside $order
}

set start  0
foreach chain {0 1 2 3 4 5 6 7} {
    set lane_index [expr {$chain / 2}]
    set lane_chain [expr {$chain % 2}]
    set lane_flops [dict get $lane_chains $lane_chain]
    set count      [expr {$length - [llength $lane_flops]}]
    if {$chain == 7} {
        set count [expr {[llength $shared_flops] - $start}]
    }
    set part  [lrange $shared_flops $start [expr {$start + $count - 1}]]
    incr start $count

    set scan_in  "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set port     [$block findBTerm $scan_in]
    set entry_x  [um [[$port getBBox] xMin]]
    set order    [keep_stages_together [scan_serpentine $part $band north $entry_x]]

    # The flop after the lane chain is the last one that is no synchronizer
    # stage
    set at [expr {[llength $order] - 1}]
    while {$at > 0 && [string match *stage* [[lindex $order $at] getName]]} {
        incr at -1
    }
    set tail     [lindex $order $at]
    set order    [lreplace $order $at $at]

    # The RTL joins the port to the lane pin. The top's flops go between.
    set lane     [$block findInst u_lane$lane_index]
    set lane_pin [$lane findITerm "scan_in\[$lane_chain\]"]
    set in_net   [$port getNet]
    $lane_pin disconnect
    set last_net [scan_connect $order $in_net]
    $lane_pin connect $last_net

    set lane_out [$lane findITerm "scan_out\[$lane_chain\]"]
    set old_net  [$lane_out getNet]
    $lane_out disconnect

    # Placement's repeaters from the lane pin towards the port go with it
    while {![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] == 1} {
        set repeater [[lindex [$old_net getITerms] 0] getInst]
        if {![regexp {__(buf|inv|clkbuf|clkinv)_} [[$repeater getMaster] getName]]} {
            break
        }
        set output [lindex [lmap iterm [$repeater getITerms] {
            expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
        odb::dbInst_destroy $repeater
        if {$output eq "" || $output eq "NULL"} {
            break
        }
        set old_net $output
    }
    set lane_net [odb::dbNet_create $block scan_lane${lane_index}_out$lane_chain]
    $lane_out connect $lane_net
    scan_drive_port $scan_out [scan_connect [list $tail] $lane_net] $tail

    set lane_names [lmap name $lane_flops {string cat u_lane$lane_index / $name}]
    lappend record [scan_record_line chain$chain $scan_in $scan_out \
        [concat [lmap flop $order {$flop getName}] $lane_names [list [$tail getName]]]]
    puts "mte_top: chain $chain from $scan_in through u_lane$lane_index to $scan_out,\
          [llength $order] + [llength $lane_flops] + 1 flops"
}

# --------------------------------------------------------------------------
# Chain 8
# --------------------------------------------------------------------------

# The clk_axi flops come first. A lockup latch, open while clk_axi is low,
# holds the last of them for the first clk_core flop, so that the chain
# shifts once per edge even when clk_core arrives later than clk_axi.
set port     [$block findBTerm {scan_in[8]}]
set entry_x  [um [[$port getBBox] xMin]]
set axi_part [keep_stages_together [scan_serpentine $axi_flops $band north $entry_x]]
set last_axi [lindex $axi_part end]
lassign [scan_position $last_axi] last_x
set core_part [keep_stages_together [scan_serpentine $chain8_flops $band south $last_x]]

set axi_net [scan_connect $axi_part [$port getNet]]

set latch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1] scan_lockup_latch]
set latch_net [odb::dbNet_create $block scan_lockup_net]
[$latch findITerm D] connect $axi_net
[$latch findITerm GATE_N] connect [[$last_axi findITerm CLK] getNet]
[$latch findITerm Q] connect $latch_net
$latch setLocation {*}[$last_axi getLocation]
$latch setPlacementStatus PLACED

set last_net [scan_connect $core_part $latch_net]
scan_drive_port {scan_out[8]} $last_net [lindex $core_part end]

lappend record [scan_record_line chain8 {scan_in[8]} {scan_out[8]} \
    [lmap flop [concat $axi_part $core_part] {$flop getName}]]
puts "mte_top: chain 8 from scan_in\[8\] to scan_out\[8\], [llength $axi_part] clk_axi flops,\
      lockup latch, [llength $core_part] clk_core flops"

global_connect

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------

set file [open build/mte_top/scan_chains.txt w]
puts $file [join $record \n]
close $file

write_db build/mte_top/stitch.odb
