# ==========================================================================
# views.tcl : lane timing model and parasitics at one corner
# ==========================================================================

source flow/common/setup.tcl

set corner $::env(CORNER)

read_db build/mte_lane/final.odb
set ::clock_tree_built 1
read_sdc build/mte_lane/views/mte_lane.func.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Each corner takes the kit's rules of its own (max at ss, nom at tt, min
# at ff), as sign-off does
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/mte_lane/views/mte_lane_$corner.spef
read_spef build/mte_lane/views/mte_lane_$corner.spef

# --------------------------------------------------------------------------
# Model
# --------------------------------------------------------------------------

write_timing_model -library_name mte_lane_$corner -cell_name mte_lane \
    build/mte_lane/views/mte_lane_$corner.lib
