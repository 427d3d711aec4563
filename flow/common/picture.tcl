# ==========================================================================
# picture.tcl : layout picture of a level
# ==========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The picture is drawn four times too wide and scaled down afterwards,
# because the viewer leaves out cells that would be under a few pixels.
# Supply wiring and taps are hidden, so that the placed logic shows.
# PICTURE_AREA (um, x0 y0 x1 y1) draws part of the layout only
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area [list -area $::env(PICTURE_AREA)]
}
save_image -width 3200 {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Welltap false} \
    $::env(PICTURE_FILE)
