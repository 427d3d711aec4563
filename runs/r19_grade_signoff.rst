..
   ==========================================================================
   r19_grade_signoff.rst : both levels signed off at 100 MHz
   ==========================================================================

=============================================
R19 Both levels signed off at 100 MHz
=============================================

Both levels were laid out again from synthesis at the 100 MHz grade, with
the synthesis settings of R18, the lane budgets of 6.5 and 7.0 ns, the
lane's decap target of 230 pF and release 1.2's outlines, and signed off
with ``--record`` at commit f984349. Both runs gave SIGNOFF PASS, and every
own check passed and rejected its bad input (``make checks checks-bad
grade-90 grade-90-bad supply-feeds-bad``).

1 Closure
=========

The first whole run of the top failed two checks, each fixed in the flow
and judged again on the next layout.

=========================================  ==========================  ==============================================
Miss                                       Figure                      Fix
=========================================  ==========================  ==============================================
Antenna at u_cnt1's addr0[7]: a repair     via4 ratio 10.67 against 6  a buffer beside any SRAM pin whose driver lies
buffer east of the bank drove the pin on                               beyond the macro's far side, at global route
its west edge over the macro on met5                                   and after the post-route repair
(R18), and once the driver was moved       met4 side ratio 501.7
beside the pin, din0[10] on another such   against 400 at u_cnt1
net                                        din0[10]
Slew behind a moved driver and behind a    0.845 ns, then 0.768 ns,    the post-route repair of limits runs up to
small hold buffer on a long wire           against 0.5 (ss)            three rounds on fresh extraction, and a one- or
                                                                       two-size buffer still over its limit becomes
                                                                       buf_4
=========================================  ==========================  ==============================================

The router finished both levels with no violation, and global routing with
no overflow after its own reroutes. The top's worst paths now run through
the segment former's count of remaining segments (+0.761 ns) and the lane's
through an edge unit's product tree with three full adders and a prefix
carry network (+0.624 ns); the margin controller's partial products and
offsets no longer appear among the worst.

2 Release 1.2 against the 100 MHz layout
========================================

The following table compares R16 (90 MHz, release 1.2's figures) with R19
(100 MHz). Sign-off's figures unless stated; insertion and skew from the
flat clock check; power at the typical corner, as sign-off reports it.

====================================  ======================  ======================
Figure                                R16, 90 MHz             R19, 100 MHz
====================================  ======================  ======================
Lane cells, synthesized               18,076                  18,921
Lane cell area                        186,750 um2             185,181 um2
Lane utilization (sign-off)           54.6%                   54.2%
Top cells, synthesized                8,606                   9,210
Top cell area                         145,774 um2             148,377 um2
Wire, lane and top                    0.697 m, 1.094 m        0.703 m, 1.145 m
Insertion delay, ss                   5.261 ns                5.131 ns
Skew, flat, ss                        0.349 ns                0.280 ns
Lane skew (sign-off)                  0.127 ns                0.168 ns
Setup, lane and top (ss)              +0.515 ns, +1.025 ns    +0.624 ns, +0.761 ns
Hold, lane and top (ff)               +0.115 ns, +0.096 ns    +0.118 ns, +0.088 ns
Flat setup and hold                   +0.514 ns, +0.094 ns    +0.417 ns, +0.088 ns
Shift setup, lane and top (ss)        +21.42 ns, +20.10 ns    +21.94 ns, +20.43 ns
Power, lane and top                   14.93 mW, 134.38 mW     16.83 mW, 146.02 mW
IR drop, lane and top                 0.012%, 0.669%          0.010%, 0.704%
Decap, lane and top                   224 pF, 1,335 pF        230 pF, 1,335 pF
====================================  ======================  ======================

The flat worst setup path is the functional timing of scan_out[6], whose
chain ends on a margin controller flop that drives the lanes' vertex index
(budget 5.5 ns). Scan chains are 9 x 1,146 to 1,149 flops at the top and
1,045 and 1,046 in each lane. The floorplan check held every unit to its
areas (98.5 to 100%) and gave a top utilization of 12.5% and a lane
utilization of 49.8% of its outline.

3 Ports, budgets and SRAM paths
===============================

All 56 lane budget figures were met (runs/lane_budgets.txt). seg_valid
reached the lanes at 5.09 to 5.77 ns against 6.5, and hit_valid needed up to
5.72 ns against 7.0. The tightest margins were 0.075 ns on the input
minimum of u_lane3 (vtx_y[7]) and 0.203 ns on u_lane1's rst_n maximum. The
interfaces' worst setup and hold and the SRAMs' read and write paths are in
runs/interface_slack.txt: the half-cycle reads had +1.784 ns or more at
10 ns and the write paths +1.730 ns or more at ss, and the worst port hold
was +0.088 ns (axi_bready at ff).

4 The 90 MHz grade
==================

``make grade-90`` timed the final layouts at 11.111 and 22.222 ns with the
sign-off parasitics (runs/grade_90mhz.txt): the lane alone +1.735 ns setup
at ss and +0.118 ns hold at ff, the top flat +1.528 ns and +0.088 ns. Setup
grew by 1.111 ns at both levels and hold did not change, as the
specification's argument expects.

5 Not checked
=============

Sign-off's rtl check of the lane again rests 532 of 6,288 compare points on
random simulation. The SRAM figures rest on the typical-only view.
