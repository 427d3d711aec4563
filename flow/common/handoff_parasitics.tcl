# ==========================================================================
# handoff_parasitics.tcl : routed parasitics of a level at one corner
# ==========================================================================

source flow/common/setup.tcl

read_db $::env(HANDOFF_DB)

# Each corner takes the kit's rules of its own (max at ss, nom at tt, min
# at ff), as sign-off does
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
