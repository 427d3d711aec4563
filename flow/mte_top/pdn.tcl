# ==========================================================================
# pdn.tcl : top power grid, met1 rails, met4 and met5 straps
# ==========================================================================

source flow/common/setup.tcl

read_db build/mte_top/floorplan.odb

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power vccd1 -ground vssd1

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# met4 straps feed the rails of the top's own rows as in the lanes, and met5
# straps cross the whole core. The met5 straps are the top's supply pins.
# Their offset keeps every met5 strap off the macros' edges, where a strap
# would meet met4 of its net only beside the macro and get no via.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.60 -pitch 46.0 -offset 23.0
# The met5 straps cross every lane where the lane's own IR check feeds it
# (vssd1 32.12 um above the lane's origin, modulo the pitch), so that the
# lane's sign-off does not depend on where the top places the lane row
set block      [ord::get_db_block]
set microns    [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y     [expr {double([[$block getCoreArea] yMin]) / $microns}]
set lane_y     [expr {double([[[$block findInst u_lane0] getBBox] yMin]) / $microns}]
set met5_phase [expr {fmod($lane_y + 32.12 - $core_y, 60.0)}]
puts [format "mte_top: met5 straps from %.2f um above the core" $met5_phase]
add_pdn_stripe -grid top -layer met5 -width 1.60 -pitch 60.0 -offset $met5_phase
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The lanes' met4 strap pins and the SRAMs' met4 ring bars are joined from
# the met5 straps that cross them
define_pdn_grid -name lanes -macro -cells {mte_lane} -grid_over_boundary
add_pdn_connect -grid lanes -layers {met4 met5}

define_pdn_grid -name srams -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

write_db build/mte_top/pdn.odb
