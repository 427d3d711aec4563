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

read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# --------------------------------------------------------------------------
# Wires and cells
# --------------------------------------------------------------------------

# Layer values of the open flow's sky130hd platform
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)
