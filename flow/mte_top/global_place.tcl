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

# Unit regions are a study of the floorplan (FENCES = 1). The built top
# leaves the units free: placed by timing, they gave more slack and shorter
# wires than in fixed regions.
source flow/mte_top/unit_regions.tcl
if {$::env(FENCES)} {
    build_unit_regions [ord::get_db_block]
}

# Cells spread to a local density of 60% only, so that the top's logic stays
# gathered near the macro pins and ports that it serves
global_placement -timing_driven -density 0.60

# The core reset's synchronizer sits in the middle of the spine, between
# the second and third lanes, so that its tree reaches every lane's rst_n
# pin within the lane's input budget. With it go the scan-mode mux behind
# the second stage, found from the lanes' rst_n back through inverters and
# buffers, and the gates between. The legalizer finds their sites.
set block   [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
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
set sync_x 1136.0
foreach inst $sync_cells {
    $inst setLocation [expr {round($sync_x * $microns)}] [expr {round(1120.0 * $microns)}]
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
