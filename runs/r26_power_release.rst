..
   ==========================================================================
   r26_power_release.rst : release 1.6 layouts, sign-off and power
   ==========================================================================

========================================
R26 Release 1.6: layouts for power
========================================

Both levels were built from the RTL of release 1.6 (specification, section
17) and signed off with ``--record``: the lane at commit 858746f, whose
layout no later commit changed (its final DEF and GDS kept their
checksums), and the top at commit d60633c. Each level gives SIGNOFF OPEN.
Every check passes but those that the locked testbench's ID check stops,
which are listed in ``signoff/pending``: bench runs registers, reset_core
and random seed 2, gate simulation of the same runs on both netlists,
coverage and mutants, and seven of the top's planted faults. The two
planted faults of the SRAM port clocks fail their bench runs, as they must.
The excerpt is runs/r26_signoff.txt.

Power
=====

The following table gives sign-off's power on the workload (tt_025C_1v80,
100 MHz) by group, release 1.5 (R21, R23, counted in R25) against release
1.6, with the estimates of the specification, section 17.2. The counts of
the new layouts are runs/power_counts.txt.

==========================  ===========  ===========  ==================
Group                       1.5 (mW)     1.6 (mW)     Estimate (mW)
==========================  ===========  ===========  ==================
Top                         148.525      111.680      about 111
  four lanes                69.503       60.022       about 60.8
  five SRAMs, Liberty       27.708       1.030        about 0.6 (P1)
  five SRAMs, assumed       40.000       40.000       40.000
  own cells                 11.314       10.628       about 10.2 (P2)
  of them hit merge         1.775        0.641        about 0.7 (P2)
  of them clock network     5.652        6.051        --
Lane                        17.376       15.006       about 15.2
  edge units                13.229       11.766       --
  product stage flops       2.319        1.212        about 1.2 (P3)
  free-running flops        0.759        0.288        about 0.3 (P4)
  clock network             3.139        2.678        --
==========================  ===========  ===========  ==================

P1 left 1.03 mW of the macros' clock energy against the 0.6 mW estimated,
since a port now clocks in its selected cycles and also in the cycle after
each and in reset (design review, R1). P2 took the hit merge from 1.78 to
0.64 mW, but the top's clock network rose from 5.65 to 6.05 mW, since
each of the 18 new gates has a tap of its own with the delay cells that
balance it against the lanes, so the top's own cells fell by less than P2
alone.

In the lane P3 and P4 took the flops from 6.08 to 4.46 mW and the clock
network from 3.14 to 2.678 mW, as estimated, but P3 added 0.23 mW of
logic in the first layout: the differences' adder trees are wider than the
products they replace, and the lane grew by 1,586 cells in synthesis. P6,
added after that layout, held the selected edge for unused edges and took
the logic 0.5 to 0.7 mW lower. P5 was taken back (below).

The lane's decap of 236 pF is 9.76 times its 24.17 pF switched, which
closes release 1.5's miss. The top keeps 1,335 pF against a target of
1,219 pF.

Layout runs
===========

The lane closed at its first layout of each RTL. The top took eight
layouts, each judged by the router's timing at routing and then by
sign-off or the own checks:

=====  ============================================  =====================================
Top    Cause                                         Fix
=====  ============================================  =====================================
1      setup -1.251 ns: the routed repair's slew     setup repaired on the extracted
       rounds buffered a detoured read data net      routes, with the failing paths'
       (hit merge clear flag to ack_rdata)           cells freed
2      antenna at via4 of two SRAM clock pins, the   each port gate beside its macro's
       port gates placed across their macros;        clock pin; slew and load repaired
       slew over 0.5 ns at an upsized cell's input   in the setup rounds
3      lane budget: hit_valid out 7.31 ns over       P5 taken back
       7.0 ns, with the lane tree of P5
4      clock slew 0.548 ns at the leaves of bank     buffering every clock wire over
       1's write-back tree, a 500 um wire across     200 um also buffered the trunks
       the counter row                               (insertion 14.5 ns), not kept
5      setup -1.145 ns: three spare clusters among   the trees' cells within 300 um;
       the register block's read data registers      one register cluster beside the
       pushed the read mux apart                     registers, not among them
6      antenna side area at u_cnt2 din0[3], 100 um   SRAM input pins buffered when
       of met4 down the macro's side; clock slew     their driver is off the pin's side;
       230 ps at tt with a 0.35 ns slew aim          the libraries' slew aim kept
7      three SRAM port gates over 200 um from a      port gates placed at the spares
       full spare cluster (own check); antenna       stage, before the cover; SRAM
       side area at u_cnt0 din0[8], 340 um along     input pins buffered when their
       the macro's top edge                          driver lies over 80 um away
8      none                                          --
=====  ============================================  =====================================

The eighth layout routes at +0.205 ns setup and +0.124 ns hold by the
router's timing, with 168 SRAM input pins buffered. Sign-off gives setup +0.386 ns (ss), hold +0.113 ns (ff), static IR drop 0.541%, and DRC, LVS and antenna clean. The own checks pass and reject their bad inputs: flat setup +0.417 ns and hold +0.117 ns, clock insertion 5.39 ns and skew 0.36 ns at ss with every gate and SRAM clock pin, lane budgets 56 of 56 (the tightest u_lane3 hit_valid at 6.960 against 7.0 ns), SRAM paths +0.944 ns, spare clusters (lane 92.7 um, top 173.5 um), the register block's cluster 61.7 um from its registers' middle, cell inputs, scan shift and resets, the reset X check, and the 90 MHz grade (lane +1.686 ns, top flat +1.528 ns).

Unchecked
=========

The activity comes from a run without cell delays, so glitch power is in
no figure, and the SRAMs' power rests on their typical Liberty and the
8 mW assumed for each. The routed repair's setup rounds ran on the first
layout alone; the later layouts needed none. The release sign-off with ``--release`` on a clean clone is R27.
