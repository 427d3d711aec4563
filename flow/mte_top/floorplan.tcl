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

# A 3:2 die with about 60 um around the core for the pins' wiring. The
# core's corners lie on the site and row grid.
initialize_floorplan -site unithd \
    -die_area  {0 0 2820 1880} \
    -core_area {60.26 57.12 2760.00 1838.72}
make_tracks

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Each macro is found by its cell and placed by its instance number. The
# SRAMs are turned upside down (MX, DEF's FS), so that their port-0 pins face
# north, the buffers' towards the channel and the counters' towards the spine.
# Each SRAM's top edge lies 0.8 um above a boundary of the global router's
# 6.9 um cells (15 met2 tracks), a position at which this macro has routed
# without overflow on this kit.
set microns     [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_gap    60.0
set buffer_x    119.0
set buffer_top  [expr {69 * 6.9 + 0.8}]
set counter_x   530.0
set counter_top [expr {141 * 6.9 + 0.8}]

# The lanes sit on the spine, at most 40 um apart, centred in the lane row,
# with their pins facing south. Each lane starts on a whole site (0.46 um),
# so that its met2 pins lie on the top's met2 tracks.
set site_width  0.46
set lane_gap    40.0
set lane_row_x0 60.0
set lane_row_x1 2760.0
set lane_y      1175.0

set buffers  {}
set counters {}
set lanes    {}
foreach inst [[ord::get_db_block] getInsts] {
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

# Buffer row and counter row
lassign [macro_size [lindex $buffers 0 1]] sram_width sram_height
foreach {row x0 top} [list $buffers $buffer_x $buffer_top $counters $counter_x $counter_top] {
    foreach macro $row {
        lassign $macro index inst
        set x [expr {$x0 + $index * ($sram_width + $sram_gap)}]
        place_macro -macro_name [$inst getName] -orientation MX -exact \
            -location [list $x [expr {$top - $sram_height}]]
    }
}

# Lane row
set lane_width [lindex [macro_size [lindex $lanes 0 1]] 0]
set lane_pitch [expr {floor(($lane_width + $lane_gap) / $site_width) * $site_width}]
set row_width  [expr {([llength $lanes] - 1) * $lane_pitch + $lane_width}]
set lane_x0    [expr {round(($lane_row_x0 + $lane_row_x1 - $row_width) / 2 / $site_width) * $site_width}]
foreach lane $lanes {
    lassign $lane index inst
    set x [expr {$lane_x0 + $index * $lane_pitch}]
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list $x $lane_y]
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

# The stream enters on the west edge beside the segment former. Clocks enter
# at the southwest corner and the resets beside them on the south edge. AXI,
# interrupt and scan pins lie on the south edge under the AXI slave and the
# register block.
set stream_pins [get_ports {smp_*}]
set clock_pins  [get_ports {clk_core clk_axi}]
set reset_pins  [get_ports {rst_core_n rst_axi_n}]
set south_pins  [get_ports {axi_* irq scan_*}]

set_io_pin_constraint -pin_names [lmap port $stream_pins {get_name $port}] -region left:557-980
set_io_pin_constraint -pin_names [lmap port $clock_pins  {get_name $port}] -region bottom:60-90
set_io_pin_constraint -pin_names [lmap port $reset_pins  {get_name $port}] -region bottom:100-130
set_io_pin_constraint -pin_names [lmap port $south_pins  {get_name $port}] -region bottom:1606-2760

place_pins -hor_layers met3 -ver_layers met2 -exclude top:* -exclude right:*

write_db build/mte_top/floorplan.odb
