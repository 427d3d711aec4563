# ==========================================================================
# handoff_model.tcl : Liberty timing model of a level at one corner
# ==========================================================================

source flow/common/setup.tcl
source flow/common/model_variation.tcl

set level  $::env(HANDOFF_LEVEL)
set corner $::env(CORNER)

read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# The model at nominal delays, then the one whose checks carry the level's
# on-chip variation, which is handed off
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_NOMINAL)
model_variation $::env(HANDOFF_NOMINAL) $::env(HANDOFF_LIB) $::env(HANDOFF_DERATES)
