..
   ==========================================================================
   r04_top_signoff.rst : first whole sign-off run of the top
   ==========================================================================

===================================
R04 First whole sign-off of the top
===================================

The top was built on the routed lane's abstract and timing views, with its
designed clk_core trunk, nine scan chains and a lockup latch on chain 8, and
routed on met1 to met5. The whole sign-off command ran on it at commit 67af576
(build/signoff/mte_top). Timing, layout and deck checks passed; the failures
are listed in the following table.

===========  ============================================================================
Check        Result
===========  ============================================================================
structure    ten AXI address and protection bits read nothing (word addressing)
equiv, rtl   the lanes' scan_in pins differ from the RTL: stitching wires top flops
             into them; 51 margin-controller registers undecided in the rtl check
crossings    the reset entry for mode shift matched nothing (resets are held there)
power, ir    the workload on the flattened top and lane netlists stopped: the
             simulator reports a zero-delay loop that does not settle
levels       the lane's whole run is not PASS
record       runs/signoff.csv has no row yet
===========  ============================================================================

The figures of the run are given in the following table (ns).

=========================  ==========  ==========  ==========
Figure                     ss_100C     tt_025C     ff_n40C
=========================  ==========  ==========  ==========
Setup slack, func          +1.125      +3.280      +3.995
Hold slack, func           +0.349      +0.152      +0.077
Setup slack, shift         +20.400     +22.441     +23.227
=========================  ==========  ==========  ==========

Clock latency at the top's own registers is 5.112 ns and their skew 0.436 ns;
port skew is 0.189 ns. Line coverage is 99.4% and branch coverage 98.7%.
Mutants: 29 of 30 over all modules and 18 of 20 in control logic. Router
violations and DRC are zero and LVS passed. Utilization is 63.5% with the
macros.

Fixes that followed: the unused AXI bits are listed with their reason, the
lanes' scan inputs are named as rewired by scan insertion, and the shift-mode
reset entry is removed. The simulator loop went to a diagnosis of its own.
Not judged by this run: flat timing of both levels together, which the
project's own check covers, and the top's IR drop, which needs the power run.
