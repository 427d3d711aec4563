# ==========================================================================
# spares.tcl : lane spare clusters
# ==========================================================================

source flow/common/setup.tcl
source flow/common/clock_tree.tcl
source flow/common/spares.tcl

read_db build/mte_lane/placed.odb

set block    [ord::get_db_block]
set distance [dict get $spare_distance mte_lane]

# --------------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------------

set seeds {}
set centres [spare_centres $block $distance 10.0 5.0 $seeds [dict get $spare_allowance mte_lane]]

set record [open build/mte_lane/spares.txt w]
puts $record "# Spare clusters of mte_lane: number, centre x and y (um), clocks of its flops"
set number 0
foreach centre $centres {
    lassign $centre x y
    set domains [spare_domains $block $x $y $distance]
    spare_cluster $block mte_lane $number $x $y $domains
    puts $record [format "cluster %d %.2f %.2f %s" $number $x $y [join $domains " "]]
    incr number
}
puts $record "clusters $number"
close $record

# The new cells join the supply nets, and the design's cells are legalized
# around them
global_connect
detailed_placement
check_placement -verbose
puts "mte_lane: $number spare clusters within [format %.0f $distance] um of every logic cell"

write_db build/mte_lane/spares.odb
