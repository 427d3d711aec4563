# ==========================================================================
# global_place.tcl : top global placement
# ==========================================================================

source flow/common/setup.tcl

read_db build/mte_top/scan.odb
read_sdc constraints/mte_top.func.sdc
source flow/common/ideal_clock.tcl

# scan_en is left free while placing, so that it gets a buffer tree and its
# paths to the scan flops and clock gates are timed with the functional ones
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal met1-met5

# The registers that every lane loads or drives lie in the spine at the
# middle of the lane row, so that no lane's ports run further than half the
# row: the hit capture and result registers 35 um below the lanes, and the
# dispatcher's segment register, which broadcasts to all four lanes, 50 um
# below them. They are held there while the rest is placed around them.
set block   [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

proc lane_row_middle {block pin} {
    set x {}
    foreach index {0 1 2 3} {
        set box [[[$block findInst u_lane$index] findITerm $pin] getBBox]
        lappend x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    expr {([lindex $x 0] + [lindex $x 3]) / 2}
}

proc hold_group {block pattern x y per_row} {
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells   [lsort [lmap inst [$block getInsts] {expr {[regexp $pattern [$inst getName]] ? $inst : [continue]}}]]
    set pitch   [expr {round(10.0 * $microns)}]
    set column  0
    foreach inst $cells {
        $inst setLocation [expr {$x + ($column % $per_row - $per_row / 2) * $pitch}] \
            [expr {$y - ($column / $per_row) * round(2.72 * $microns)}]
        $inst setPlacementStatus FIRM
        incr column
    }
    puts [format "mte_top: %d flops of %s held at %.1f um" [llength $cells] $pattern [expr {double($x) / $microns}]]
    return $cells
}

set lane_y [[[$block findInst u_lane0] getBBox] yMin]
set held [concat \
    [hold_group $block {^u_hit_merge\.(capture|result)_} [lane_row_middle $block hit_valid] \
        [expr {$lane_y - round(35.0 * $microns)}] 6] \
    [hold_group $block {^u_dispatcher\.out_} [lane_row_middle $block seg_valid] \
        [expr {$lane_y - round(50.0 * $microns)}] 14]]

# The AXI reset synchronizer's two flops sit just north of the rst_axi_n pin
# in the west strip, so that the pin's net stays short whatever the placer
# makes of the logic around them
set pin_box [[$block findBTerm rst_axi_n] getBBox]
set sync_x  [$pin_box xMin]
set sync_y  [expr {[[$block getCoreArea] yMin] + round(2 * 2.72 * $microns)}]
foreach inst [lsort [lmap inst [$block getInsts] {expr {[string match u_rst_axi_sync.* [$inst getName]] ? $inst : [continue]}}]] {
    $inst setLocation $sync_x $sync_y
    $inst setPlacementStatus FIRM
    lappend held $inst
    set sync_y [expr {$sync_y + round(2.72 * $microns)}]
}

# Cells spread to a local density of 60% only, so that the top's logic stays
# gathered near the macro pins and ports that it serves
global_placement -timing_driven -density 0.60

foreach inst $held {
    $inst setPlacementStatus PLACED
}

# The core reset's synchronizer sits in the middle of the spine, between
# the second and third lanes, so that its tree reaches every lane's rst_n
# pin within the lane's input budget. With it go the scan-mode mux behind
# the second stage, found from the lanes' rst_n back through inverters and
# buffers, and the gates between. The legalizer finds their sites.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set sync_cells {}
foreach inst [$block getInsts] {
    if {[string match u_rst_core_sync.* [$inst getName]]} {
        lappend sync_cells $inst
    }
}
set mux [net_driver [[[$block findInst u_lane0] findITerm rst_n] getNet]]
while {$mux ne "" && [regexp {__(inv|clkinv|buf|clkbuf)_} [[$mux getMaster] getName]]} {
    set mux [net_driver [[$mux findITerm A] getNet]]
}
if {$mux eq "" || ![string match *mux2* [[$mux getMaster] getName]]} {
    puts "mte_top: WARNING, no scan-mode reset mux ahead of the lanes' rst_n; the placer places the synchronizer"
    set mux ""
    set sync_cells {}
}
foreach iterm [expr {$mux eq "" ? {} : [$mux getITerms]}] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set gate [net_driver [$iterm getNet]]
    if {$gate ne "" && [regexp {__(inv|buf)_} [[$gate getMaster] getName]]} {
        set feeder [net_driver [[$gate findITerm A] getNet]]
        if {$feeder ne "" && [lsearch $sync_cells $feeder] >= 0} {
            lappend sync_cells $gate
        }
    }
}
if {$mux ne ""} {
    lappend sync_cells $mux
}
# They start at the middle of the lanes' rst_n pins, 55 um below the lanes
set pin_x {}
foreach index {0 1 2 3} {
    set lane [$block findInst u_lane$index]
    set box  [[$lane findITerm rst_n] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set sync_y [expr {double([[$lane getBBox] yMin]) / $microns - 55.0}]
}
set sync_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2}]
foreach inst $sync_cells {
    $inst setLocation [expr {round($sync_x * $microns)}] [expr {round($sync_y * $microns)}]
    $inst setPlacementStatus PLACED
    set sync_x [expr {$sync_x + double([[$inst getMaster] getWidth]) / $microns + 1.0}]
}

# Each lane's seg_ready is registered by one flop, which sits just below
# the lane's pin, so that the pin's net stays short inside the lane's output
# budget. The flop is found as the pin's only load, behind any buffers or
# inverter pairs that placement put on the net, and they are placed with it.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set pin    [[$block findInst $lane] findITerm seg_ready]
    set loads  [net_loads [$pin getNet]]
    set chain  {}
    while {[llength $loads] == 1 && [regexp {__(buf|clkbuf|inv|clkinv)_} [[[lindex $loads 0] getMaster] getName]]} {
        lappend chain [lindex $loads 0]
        set loads [net_loads [[[lindex $loads 0] getFirstOutput] getNet]]
    }
    if {[llength $loads] != 1 || ![regexp {__s?df} [[[lindex $loads 0] getMaster] getName]]} {
        puts "mte_top: WARNING, $lane/seg_ready reaches [llength $loads] loads, not one flop; the placer places them"
        continue
    }
    set box [$pin getBBox]
    set x   [$box xMin]
    set y   [expr {[$box yMin] - round(8.0 * $microns)}]
    foreach inst [concat $chain $loads] {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        set y [expr {$y - round(3.0 * $microns)}]
    }
    puts "mte_top: [[lindex $loads 0] getName] and [llength $chain] buffers or inverters placed below $lane/seg_ready"
}

write_db  build/mte_top/global_place.odb
write_def build/mte_top/global_place.def
