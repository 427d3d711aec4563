# ==========================================================================
# core_period_6ns.sdc : functional mode with clk_core at 6 ns
# ==========================================================================

# The SRAMs' read data then has 3 ns from the falling edge, less than the
# macro's clock-to-output and the wire to the first register.
set core_period  6.0
set axi_period   12.0

source [file join [file dirname [info script]] ../../../constraints/mte_top.func.sdc]
