# ==========================================================================
# setup.tcl : kit views, wire values and cell choice
# ==========================================================================

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Stages behind the clock tree time setup at the slow corner and hold at
# both, when the Makefile names the fast corner's libraries
if {[info exists ::env(FAST_LIBS)]} {
    define_corners ss_100C_1v60 ff_n40C_1v95
    foreach lib [concat $::env(CELL_LIB) $::env(MACRO_LIBS)] {
        read_liberty -corner ss_100C_1v60 $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner ff_n40C_1v95 $lib
    }
} else {
    read_liberty $::env(CELL_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}

# --------------------------------------------------------------------------
# Wires and cells
# --------------------------------------------------------------------------

# Layer values of the open flow's sky130hd platform. With the kit's slow
# extraction rules named, estimates foretell the routed wires' extraction,
# by which the clock trees are balanced.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(RCX_SLOW_RULES)]} {
    set_extraction_rules_file $::env(RCX_SLOW_RULES)
}

set_dont_use $::env(DONT_USE_CELLS)

# A tie cell that abuts some cells (o21ai_0, and3_1) breaks the kit's rule
# npc.2, so every legalization keeps a site free on each side of it
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
