# ==========================================================================
# mte_top.func.sdc : top constraints, functional mode
# ==========================================================================

# A period set before this file is read is kept, which the 90 MHz grade
# uses. A session must not read another mode's constraints first.
if {![info exists core_period]} { set core_period 10.0 }
if {![info exists axi_period]}  { set axi_period  20.0 }

set scan_level    0

# Port budgets (ns)
set stream_max    4.4
set axi_max       11.0
set irq_max       5.5
set scan_core_max 5.5
set scan_axi_max  11.0

source [file join [file dirname [info script]] mte_top.common.sdc]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# rst_core_n and rst_axi_n are asynchronous and enter only the first stage
# of their two-flop synchronizers, whose output is timed as a synchronous
# reset. Each pin is bounded by a delay limit to that stage instead of a
# budget, and its hold check is dropped, since the synchronizer takes any
# arrival. The limit of 5 ns, at most half a clk_core period, keeps a
# change of the pin within the two to three edges in which it reaches its
# domain.
set reset_pins [get_ports {rst_core_n rst_axi_n}]
set_max_delay 5.0 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
