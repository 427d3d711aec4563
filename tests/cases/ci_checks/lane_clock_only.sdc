# ==========================================================================
# lane_clock_only.sdc : lane clock without port budgets
# ==========================================================================

create_clock -name clk_core -period 10.0 [get_ports clk_core]
