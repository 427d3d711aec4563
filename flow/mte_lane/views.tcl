# ==========================================================================
# views.tcl : lane timing model and parasitics at one corner
# ==========================================================================

source flow/common/setup.tcl
source flow/common/model_variation.tcl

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

# The model as written at nominal delays, which the top's layout stages
# read, and the one whose checks carry the lane's on-chip variation, which
# the top's sign-off and the hand-off read
file mkdir build/mte_lane/views/nominal
write_timing_model -library_name mte_lane_$corner -cell_name mte_lane \
    build/mte_lane/views/nominal/mte_lane_$corner.lib
model_variation build/mte_lane/views/nominal/mte_lane_$corner.lib \
    build/mte_lane/views/mte_lane_$corner.lib build/mte_lane/views/mte_lane.derates.sdc
