# ==========================================================================
# lane_clock_only.sdc : lane clock without port budgets
# ==========================================================================

create_clock -name clk_core -period 11.111 [get_ports clk_core]
