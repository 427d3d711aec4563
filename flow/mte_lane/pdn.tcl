# ==========================================================================
# pdn.tcl : lane power grid, met1 rails and met4 straps
# ==========================================================================

source flow/common/setup.tcl

read_db build/mte_lane/floorplan.odb

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power vccd1 -ground vssd1

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------

# The straps are the lane's supply pins, which the top's met5 straps cross.
# One pair every 46 um (50 met4 tracks) takes about six of those tracks.
define_pdn_grid -name lane -voltage_domains CORE -pins met4
add_pdn_stripe -grid lane -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane -layer met4 -width 1.60 -pitch 46.0 -offset 23.0
add_pdn_connect -grid lane -layers {met1 met4}

pdngen

write_db build/mte_lane/pdn.odb
