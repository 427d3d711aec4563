# ==========================================================================
# mte_top.shift.sdc : top constraints, scan shift at 20 MHz
# ==========================================================================

set core_period   50.0
set axi_period    50.0
set scan_level    1

# Port budgets (ns): half the shift period for every port
set stream_max    25.0
set axi_max       25.0
set irq_max       25.0
set scan_core_max 25.0
set scan_axi_max  25.0

source [file join [file dirname [info script]] mte_top.common.sdc]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# Scan mode hands each reset pin straight to its domain. The tester holds
# both resets released while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_axi_n}]
