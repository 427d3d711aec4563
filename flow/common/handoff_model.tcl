# ==========================================================================
# handoff_model.tcl : Liberty timing model of a level at one corner
# ==========================================================================

source flow/common/setup.tcl

set level  $::env(HANDOFF_LEVEL)
set corner $::env(CORNER)

read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_LIB)
