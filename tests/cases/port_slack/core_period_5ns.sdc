# ==========================================================================
# core_period_5ns.sdc : functional mode with clk_core at 5.4 ns
# ==========================================================================

# The stream inputs' 4.4 ns delay then leaves 1 ns of the period inside the
# block, less than their first register needs, so their setup slack must be
# negative.
set core_period  5.4
set axi_period   10.8

source [file join [file dirname [info script]] ../../../constraints/mte_top.func.sdc]
