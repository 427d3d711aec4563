# ==========================================================================
# stitch.tcl : lane scan chains by location
# ==========================================================================

source flow/common/setup.tcl
source flow/common/clock_tree.tcl
source flow/common/scan_stitch.tcl

read_db build/mte_lane/global_place.odb

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

# The flops are cut at the median x into a west and an east half of the
# lane, one chain each. Both chains start and end at the scan pins at the
# east end of the south edge, so each runs north through one side of its
# half and back south through the other.
set ranked {}
foreach flop [scan_flops] {
    lappend ranked [list [lindex [scan_position $flop] 0] $flop]
}
set ranked [lsort -real -index 0 $ranked]
set half   [expr {[llength $ranked] / 2}]
set halves [list [lmap item [lrange $ranked 0 [expr {$half - 1}]] {lindex $item 1}] \
                 [lmap item [lrange $ranked $half end] {lindex $item 1}]]

# Bands of eight rows, about 22 um
set band    [expr {8 * 2.72}]
set entry_x [um [[[$block findBTerm {scan_in[0]}] getBBox] xMin]]

set record {}
foreach chain {0 1} {
    set order [scan_keep_first_stage_inside [scan_loop [lindex $halves $chain] $band $entry_x]]

    set scan_in  "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set in_net   [[$block findBTerm $scan_in] getNet]
    set last_net [scan_connect $order $in_net]
    scan_drive_port $scan_out $last_net [lindex $order end]

    lappend record [scan_record_line chain$chain $scan_in $scan_out [lmap flop $order {$flop getName}]]
    puts "mte_lane: chain $chain from $scan_in to $scan_out, [llength $order] flops"
}

global_connect

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------

set file [open build/mte_lane/scan_chains.txt w]
puts $file [join $record \n]
close $file

write_db build/mte_lane/stitch.odb
