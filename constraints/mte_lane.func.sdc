# ==========================================================================
# mte_lane.func.sdc : lane constraints, functional mode
# ==========================================================================

# A period set before this file is read is kept, which the 90 MHz grade
# uses. A session must not read another mode's constraints first.
if {![info exists core_period]} { set core_period 10.0 }

set scan_level   0

# Port budgets (ns)
set data_in_max  6.5
set data_out_max 7.0
set reset_in_max 4.0
set scan_in_max  6.0
set scan_out_max 6.5

source [file join [file dirname [info script]] mte_lane.common.sdc]
