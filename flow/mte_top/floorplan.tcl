# ==========================================================================
# floorplan.tcl : top outline, macros, rows, taps and pins
# ==========================================================================

source flow/common/setup.tcl

read_verilog build/mte_top/synth.v
link_design mte_top
read_sdc constraints/mte_top.func.sdc

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# A 3:2 die whose width the lane row sets. The core's corners lie on the
# site and row grid: 42 um of edge on the west and east, 41 um on the south
# for the pins' wiring, and 20 um above the lanes.
initialize_floorplan -site unithd \
    -die_area  {0 0 2580 1720} \
    -core_area {41.86 40.80 2538.28 1700.00}
make_tracks

set block   [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $microns}]
set core_x1 [expr {double([$core xMax]) / $microns}]
set core_y1 [expr {double([$core yMax]) / $microns}]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Each macro is found by its cell and placed by its instance number. The
# SRAMs are turned upside down (MX, DEF's FS), so that their port-0 pins face
# north, the buffers' towards the channel and the counters' towards the spine.
# Each SRAM's top edge lies 0.8 um above a boundary of the global router's
# 6.9 um cells (15 met2 tracks), a position at which this macro has routed
# without overflow.
set buffers  {}
set counters {}
set lanes    {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_sbuf([0-9])\.} $name -> index]} {
        lappend buffers [list $index $inst]
    } elseif {[regexp {^u_cnt([0-9])\.} $name -> index]} {
        lappend counters [list $index $inst]
    } elseif {[regexp {^u_lane([0-9])$} $name -> index]} {
        lappend lanes [list $index $inst]
    } else {
        error "no place for macro $name"
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}]
}

# The lanes sit flush with the core's top and ends, 39.56 um apart. Each
# lane starts on a whole site (0.46 um), so that its met2 pins lie on the
# top's met2 tracks.
set site_width  0.46
set lane_gap    40.0
lassign [macro_size [lindex $lanes 0 1]] lane_width lane_height
set lane_pitch [expr {floor(($lane_width + $lane_gap) / $site_width) * $site_width}]
set lane_y     [expr {$core_y1 - $lane_height}]
foreach lane $lanes {
    lassign $lane index inst
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [expr {$core_x0 + $index * $lane_pitch}] $lane_y]
}

# The buffer row stands on the core's south edge, 58.74 um east of the
# core's west edge for its west-edge pins and the trunks, and the counter
# row 81 um above it, centred under the lane row, which leaves 125 um of
# spine under the lanes. Macros in a row are 60 um apart.
set sram_gap    60.0
set west_strip  58.74
set buffer_top  [expr {67 * 6.9 + 0.8}]
set counter_top [expr {139 * 6.9 + 0.8}]
lassign [macro_size [lindex $buffers 0 1]] sram_width sram_height
set counter_row [expr {[llength $counters] * ($sram_width + $sram_gap) - $sram_gap}]
set counter_x   [expr {round(($core_x0 + $core_x1 - $counter_row) / 2 / $site_width) * $site_width}]
set buffer_x    [expr {$core_x0 + $west_strip}]
foreach {row x0 top} [list $buffers $buffer_x $buffer_top $counters $counter_x $counter_top] {
    foreach macro $row {
        lassign $macro index inst
        set x [expr {$x0 + $index * ($sram_width + $sram_gap)}]
        place_macro -macro_name [$inst getName] -orientation MX -exact \
            -location [list $x [expr {$top - $sram_height}]]
    }
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "mte_top: %-16s %-4s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}] \
            [expr {double([$box xMax]) / $microns}] [expr {double([$box yMax]) / $microns}]]
    }
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# No cell lies over 14 um from a tap, inside the kit's rule of 15 um. Rows
# stop 10 um short of every macro.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 10 -halo_width_y 10

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# The stream enters on the west edge beside the buffers' port-0 pins and
# the channel, where the segment former lies. Clocks and resets enter at the
# southwest corner under the west strip. AXI, interrupt and scan pins lie on
# the south edge east of the buffer row, under the AXI slave and the
# register block.
proc box_um {inst} {
    set box [$inst getBBox]
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $microns}}
}
lassign [box_um [lindex [lsort -index 0 $buffers] end 1]] - - buffers_east buffers_top
lassign [box_um [lindex [lsort -index 0 $counters] 0 1]] - counters_bottom

set stream_low  [expr {int($buffers_top - 120)}]
set stream_high [expr {int($counters_bottom + 40)}]
set clock_low   [expr {int($core_x0 + 4)}]
set reset_low   [expr {$clock_low + 30}]
set south_low   [expr {int($buffers_east + 4)}]
set south_high  [expr {int($core_x1)}]

set stream_pins [get_ports {smp_*}]
set clock_pins  [get_ports {clk_core clk_axi}]
set reset_pins  [get_ports {rst_core_n rst_axi_n}]
set south_pins  [get_ports {axi_* irq scan_*}]

set_io_pin_constraint -pin_names [lmap port $stream_pins {get_name $port}] -region left:$stream_low-$stream_high
set_io_pin_constraint -pin_names [lmap port $clock_pins  {get_name $port}] -region bottom:$clock_low-[expr {$clock_low + 24}]
set_io_pin_constraint -pin_names [lmap port $reset_pins  {get_name $port}] -region bottom:$reset_low-[expr {$reset_low + 24}]
set_io_pin_constraint -pin_names [lmap port $south_pins  {get_name $port}] -region bottom:$south_low-$south_high

place_pins -hor_layers met3 -ver_layers met2 -exclude top:* -exclude right:*

write_db build/mte_top/floorplan.odb
