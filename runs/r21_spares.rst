..
   ==========================================================================
   r21_spares.rst : spare clusters and revision cells in both levels
   ==========================================================================

==================================================
R21 Spare clusters and revision cells, signed off
==================================================

Both levels were laid out again from synthesis with spare clusters and the
metal-programmable revision at the 100 MHz grade, in release 1.3's outlines,
and signed off with ``--record`` at commit 2fcacc1. Both runs gave SIGNOFF
PASS, and every own check passed and rejected its bad input (``make signoff``
with its checks, the spare check among them).

1 Plan and review
=================

The first draft of the plan sized the clusters by a radius of 100 um in the
lane and 200 um at the top, with strength 1 gates. Tried on the placed
databases, it gave 37 and 31 clusters (2.8% and 2.9% of the cell area), and
its distance rested on the wrong driver strength. The review of the draft
(design review, section 6) then changed the plan: strength 2 gates, diodes,
a fourth inverter, Manhattan distances from the weakest spare's slew limit,
the lane row as a keep-out, a seed cluster below the held groups, a second
flop on the other clock where both are near, a release manifest and a
rebuild target. No layout with spares was routed before the review.

2 Closure
=========

The following misses were found on the way, each fixed in the flow or in a
check and judged again on the next build.

The following table lists the misses in the order they were found.

==========================================  ================================  ============================================
Miss                                        Found by                          Fix
==========================================  ================================  ============================================
Spare flops' clock pins left open: the      the trial layout's netlist and    the clock pin is connected before the pin
pin's use is CLOCK, and the insertion       the first spare check (44 flops)  type filter
passed over every pin not of use SIGNAL
Cells that global placement left over a     2 logic bins beyond every         such a cell is counted at the nearest halo
counter bank seemed beyond every centre     allowed centre                    edge inside the core
Cluster cells in the 60 um gap between      DPL-0033 in detailed placement    six rows, free sites found beside taps and
counter banks reached a macro's halo                                          halos, a half size of 12 um in the keep-outs
Legalization moved spare cells up to        spread rule of the spare check    cells held on free sites (FIRM)
22.8 um from their cluster's centre
Held registers and seg_ready flops moved    held-cell keep-out and distance   clusters placed after detailed placement,
up to 40 um in legalization after the       rules of the spare check          on the legal placement
clusters were set
Cells moved by the top's later repair       distance rule (214.3 um against   20 um kept back at the top
                                            200)
Two top clusters 22.5 um apart, their       spread rule (28.7 um)             centres at least 50 um apart
cells interleaved
The seed cluster 13.6 um from a             held-cell keep-out of the check   8 um more between a centre and held cells
dispatcher register that repair moved
The lane's decap target rose with the       sign-off power: 8.46 mW of        236 pF (9 x 26.1 pF); the built layout
spare flops' clock load                     switching, 235 pF needed          then switched 8.54 mW (237 pF needed), and
                                                                              240 pF moved the top into a clock slew
                                                                              miss, so 236 pF stays as a listed miss
Flop sets differ between synthesis and      scan shift check (2,121 against   spare flops set aside by name
layout                                      2,091 flops)
The AXI reset synchronizer placed 700 um    floorplan check (0% in west and   its flops held north of the rst_axi_n pin
east of its pin after the register          south-east)                       during global placement
block's netlist changed
A delay cell for a lane's minimum budget    lane budget check (lane 0         delay at the short lanes' pins where an
ahead of the hit result register took       hit_valid 7.383 against 7.0 ns)   endpoint's long paths leave too little
1.13 ns, and slew repair after it more                                        room; 1.2 ns a cell and 1.5 ns for later
                                                                              repairs kept back
Spare cells' supply pins open until the     CI's check of the placed lane     spares join the supply nets when inserted
decap stage                                 (2,520 pins)
GDS header and cell timestamps              two builds of the same DEF in     GDS written without timestamps
                                            two checkouts differed
Open spare outputs counted as drivers       flat timing (3,035 of 102,835     spare outputs counted apart in flat timing
without parasitics                          nets, over its 1%) and the        and the grade check
                                            90 MHz grade check
==========================================  ================================  ============================================

3 Figures
=========

The following table compares R19 (release 1.3's figures) with R21.
Sign-off's figures unless stated; flat timing, insertion and skew from the
own checks; power at the typical corner as sign-off reports it. Cell counts
give the design's cells from synthesis and the spares apart.

====================================  ======================  ======================
Figure                                R19                     R21
====================================  ======================  ======================
Lane cells, synthesized; spares       18,921; --              18,921; 651
Lane cell area (sign-off)             185,181 um2             190,594 um2
Lane spare area                       --                      4,538 um2 (2.44%)
Lane utilization (sign-off)           54.2%                   55.7%
Top cells, synthesized; spares        9,210; --               8,862; 506
Top cell area (sign-off)              148,377 um2             152,168 um2
Top spare area                        --                      3,881 um2 (2.62%)
Wire, lane and top                    0.703 m, 1.145 m        0.713 m, 1.146 m
Insertion delay, ss                   5.131 ns                5.188 ns
Skew, flat, ss                        0.280 ns                0.354 ns
Lane skew (sign-off)                  0.168 ns                0.151 ns
Setup, lane and top (ss)              +0.624 ns, +0.761 ns    +0.664 ns, +0.897 ns
Hold, lane and top (ff)               +0.118 ns, +0.088 ns    +0.132 ns, +0.084 ns
Flat setup and hold                   +0.417 ns, +0.088 ns    +0.661 ns, +0.084 ns
Shift setup, lane and top (ss)        +21.94 ns, +20.43 ns    +21.99 ns, +20.50 ns
Power, lane and top                   16.83 mW, 146.02 mW     17.38 mW, 148.52 mW
Leakage, lane and top (tt)            --                      0.10 uW, 88.8 uW
Spare leakage, lane and top (tt)      --                      1.8 nW, 1.5 nW
IR drop, lane and top                 0.010%, 0.704%          0.011%, 0.704%
Decap, lane and top                   230 pF, 1,335 pF        236 pF, 1,335 pF
====================================  ======================  ======================

The top's synthesized netlist came out 348 cells smaller once the ID
revision was no longer a constant in the read mux, since synthesis of the
register block took another path; the lane's netlist is unchanged. The
spares and the release's other changes did not lose timing: the flat worst
setup (+0.661 ns) lies within 0.003 ns of the lane's own (+0.664 ns). The
lane's 236 pF of decap is 0.55% under nine times its switched capacitance,
which is listed as a miss.

All 56 lane budget figures were met (runs/lane_budgets.txt), the tightest
being 0.067 ns on the input minimum of u_lane3 (seg_y0[6]) and 0.230 ns on
u_lane2's hit_valid maximum. The interfaces and SRAM paths are in
runs/interface_slack.txt: half-cycle reads +1.757 ns, the SRAMs' input paths
+1.074 ns at ss, and the worst port hold +0.084 ns (AXI at ff). The 90 MHz
grade (runs/grade_90mhz.txt) gave +1.772 ns setup in the lane and flat, and
+0.132 and +0.084 ns hold. The spare check passed at both levels
(runs/spares_lane.txt, runs/spares_top.txt) and rejected its five bad
layouts. Sign-off's rtl check at the lane again rests 532 of 6,288 compare
points on random runs; equiv, structure, crossings and LVS passed with the
spares at both levels and needed no entry for them.

4 Not checked
=============

The metal-only ECO procedure was not tried. Leakage is at the typical corner
only, as sign-off reports it, and the spares' figures at ss come from the
cell library. Dynamic IR drop was not analysed. The sign-off and own check
verdicts of the run are in runs/r21_signoff.txt.
