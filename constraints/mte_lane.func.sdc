# ==========================================================================
# mte_lane.func.sdc : lane constraints, functional mode
# ==========================================================================

set core_period  11.111
set scan_level   0

# Port budgets (ns)
set data_in_max  6.0
set data_out_max 6.5
set reset_in_max 4.0
set scan_in_max  6.0
set scan_out_max 6.5

source [file join [file dirname [info script]] mte_lane.common.sdc]
