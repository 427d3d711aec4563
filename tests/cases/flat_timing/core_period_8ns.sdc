# ==========================================================================
# core_period_8ns.sdc : functional mode with clk_core at 8 ns
# ==========================================================================

# The design is built for 10.0 ns, so setup slack must come out negative.
# clk_axi stays at twice the period, with its port budgets at half of it.
set core_period   8.0
set axi_period    16.0
set scan_level    0

set stream_max    4.4
set axi_max       8.0
set irq_max       5.5
set scan_core_max 5.5
set scan_axi_max  8.0

source [file join [file dirname [info script]] ../../../constraints/mte_top.common.sdc]
