# ==========================================================================
# em_extract.tcl : the slow corner's extraction for the EM loads of data nets
# ==========================================================================

# Run by OpenROAD on a DEF that the repair on the routed database writes
# (flow/common/em_repair.tcl). The layout tool's own extraction saw a third
# to a half of the couplings that sign-off's extractor finds on long data
# nets among many crossing wires, and the EM check counts couplings twice,
# so the loads that the repair judges come from this extractor instead.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(EM_EXTRACT_DEF)
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_SLOW_RULES)
write_spef $::env(EM_EXTRACT_SPEF)
