# ==========================================================================
# late_axi_clock.sdc : functional mode with clk_axi 1 ns late at its port
# ==========================================================================

source [file join [file dirname [info script]] ../../../constraints/mte_top.func.sdc]

# Every clk_axi sink then arrives 1 ns later, which spreads the arrivals
# beyond the skew limit
set_clock_latency -source 1.0 [get_clocks clk_axi]
