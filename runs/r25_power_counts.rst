..
   ==========================================================================
   r25_power_counts.rst : power counts of release 1.5 on the workload
   ==========================================================================

====================================
R25 Power counts of release 1.5
====================================

The sign-off power runs of release 1.5 (R21 for the lane, R23 for the top,
typical corner, 100 MHz, 1,104,347.5 ns of the workload run) were counted
with scripts/power_counts.py (``make power-counts``) before any RTL change
of release 1.6. The table is runs/power_counts.txt. The script reads each
level's per-instance power, the workload's activity and the final netlist,
and traces every flop's clock back to a clock gate or a port. It stopped,
as it must, on the top's activity without its clk_core line
(``make power-counts-bad``).

=========================  ==========  ==========================================
Group                      mW          Note
=========================  ==========  ==========================================
mte_top                    148.525     sign-off's power_mw
  four lanes               69.503      17.376 each, the lane's own run
  five SRAMs, Liberty      27.708      5.54 each, clock pins at every edge
  five SRAMs, assumed      40.000      8 mW each (section 14 of the specification)
  own cells                11.314      clock network 5.652, flops 4.438, logic 1.224
mte_lane                   17.376      sign-off's power_mw
  edge units               13.229      flops 5.199, logic 8.030
  clock network            3.139       241 cells, of which 0.081 in clock gates
  control                  0.956       179 free-running flops, 0.759
  vertex store             0.052       every register behind a gate
=========================  ==========  ==========================================

The SRAM ports are selected in few cycles: port 0 of u_sbuf0 in 9.28% and
of u_sbuf1 in 6.66%, port 1 of either never, and each counter bank port in
0.47 to 0.49%. The macros' Liberty charges both clock pins at every edge, so
27.7 mW of the top's figure is clock energy of unselected cycles.

In the lane, 91.6% of the 2,122 flops sit behind a gate. The edge units'
gates pass 61.2% of the cycles; the units then take a segment every six
cycles. The product stage holds 651 flops (2.319 mW), the largest stage.
The free-running flops are the input registers (90 flops, 0.38 mW), the
merge and result registers (22 flops), the sequence tokens and 31 spare
flops (0.123 mW).

At the top 46.3% of the 2,018 flops are gated. The hit merge's 409 flops
run in every cycle (1.632 mW) for loads in under 1% of the cycles. The
clock network takes 5.65 mW, most of it in 161 clkbuf_16 of the tree.

Unchecked: the activity is sign-off's, from a run without cell delays, so
glitch power is in no figure. The comb logic is assigned to a unit by the
registers that it feeds, which splits no cell between units.
