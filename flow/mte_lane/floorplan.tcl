# ==========================================================================
# floorplan.tcl : lane outline, rows, taps and pins
# ==========================================================================

source flow/common/setup.tcl
source flow/common/scan_twins.tcl

read_verilog build/mte_lane/synth.v
link_design mte_lane
read_sdc constraints/mte_lane.func.sdc

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The outline is release 1.2's, 594.32 x 614.72 um: the top's lane row and
# its channels are planned around it (specification, Floorplan). Its core
# was sized for the cells at 50% once every flop is a scan flop, with the
# height over the width of the plan's lane slot, 665 over 645 um. The
# utilization that the cells now reach is printed below.
set microns   [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin   [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
}

set site_width   0.46
set row_height   2.72
set sites        1270
set rows         222

# Margins of whole sites and rows keep the core on the placement grid
set margin_x     [expr {11 * $site_width}]
set margin_y     [expr {2 * $row_height}]
set core_x       [expr {$sites * $site_width}]
set core_y       [expr {$rows * $row_height}]
set die_x        [expr {$core_x + 2 * $margin_x}]
set die_y        [expr {$core_y + 2 * $margin_y}]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_x $die_y] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_x}] [expr {$margin_y + $core_y}]]
make_tracks

puts [format "mte_lane: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $core_x $core_y $die_x $die_y [expr {100.0 * $cell_area / ($core_x * $core_y)}]]

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# No cell lies over 14 um from a tap, inside the kit's rule of 15 um
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Every pin lies on the south edge, which faces the spine. Segment, vertex,
# ready and hit pins take the middle half, clock and reset the west end
# nearest the clock entry, and the scan pins the east end.
set data_pins  [get_ports {seg_* vtx_* hit_*}]
set entry_pins [get_ports {clk_core rst_n}]
set scan_pins  [get_ports {scan_*}]

set end_length 20.0
set west_end   [format "bottom:%.2f-%.2f" $margin_x [expr {$margin_x + $end_length}]]
set east_end   [format "bottom:%.2f-%.2f" [expr {$die_x - $margin_x - $end_length}] [expr {$die_x - $margin_x}]]
set middle     [format "bottom:%.2f-%.2f" [expr {0.25 * $die_x}] [expr {0.75 * $die_x}]]

set_io_pin_constraint -pin_names [lmap port $entry_pins {get_name $port}] -region $west_end
set_io_pin_constraint -pin_names [lmap port $data_pins {get_name $port}]  -region $middle
set_io_pin_constraint -pin_names [lmap port $scan_pins {get_name $port}]  -region $east_end

place_pins -hor_layers met3 -ver_layers met2 \
    -exclude top:* -exclude left:* -exclude right:*

write_db build/mte_lane/floorplan.odb
