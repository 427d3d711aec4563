# ==========================================================================
# mte_lane.shift.sdc : lane constraints, scan shift at 20 MHz
# ==========================================================================

set core_period  50.0
set scan_level   1

# Port budgets (ns): half the shift period for every port
set data_in_max  25.0
set data_out_max 25.0
set reset_in_max 25.0
set scan_in_max  25.0
set scan_out_max 25.0

source [file join [file dirname [info script]] mte_lane.common.sdc]
