..
   ==========================================================================
   r16_new_outline.rst : top laid out and signed off in the new outline
   ==========================================================================

===============================================
R16 Top in the 2,580 x 1,720 um outline
===============================================

The top was laid out again from synthesis in a die of 2,580 x 1,720 um
(4.44 mm2, 3:2), with the counter row centred under the lane row (R15,
specification, section 13), the two-slot queue of the segment former, and the
same decaps, post-route ECO stage and antenna repair. The lane did not change:
its final DEF, GDS, netlist, abstract and timing models are byte for byte
those of release 1.1, its feed points in the sign-off configuration are
unchanged, and its sign-off figures in runs/signoff.csv equal R13's.

1 Closure
=========

The first whole runs found the following, each fixed in the flow and judged
again on the next layout.

===========================================  ===========================  ===========================================
Miss                                         Figure                       Fix
===========================================  ===========================  ===========================================
Slew on a weak driver after the ECO          0.671 ns against 0.5 (ss)    second ECO round frees the drivers of nets
                                                                          still over a limit, so they can be resized
u_lane1 hit_valid output maximum             6.744 ns against 6.5         hit result registers held with the capture
                                                                          register at the lane row's middle
Lane inputs behind a broadcast register      7.037 ns against 6.0         the dispatcher's segment register held at
placed under u_lane1, and hit_valid behind                                the lane row's middle; delay for lane outputs'
a minimum-budget delay on its pin net                                     minimum goes ahead of the short paths'
                                                                          registers, not on the pin's net
u_lane0 hit_valid behind a delay placed      6.514 ns against 6.5         that delay uses clkdlybuf4s50 and is checked
for lanes 1 to 3                                                          against every lane output with a path to it
Antenna on a rerouted net (via4, u_cnt2      ratio 10.67 against 6        ECO gives such nets diodes and routes them
addr1[5])                                                                 again, up to three rounds
Synchronizer's first stage driving           crossings check              scan stitch keeps each second stage right
u_lane1's scan_in                                                         after its first stage
===========================================  ===========================  ===========================================

The top's whole run with --record then gave SIGNOFF PASS (31 checks, the
nine planted faults caught, at commit 32c4355), after
the lane's whole run with --record gave SIGNOFF PASS (29 checks) on the
unchanged lane (commit 30a223a). ``make supply-feeds checks checks-bad supply-feeds-bad``
passed, and every own check rejected its bad input. Their verdict lines
are in runs/r16_signoff.txt.

2 Against release 1.1
=====================

The following table gives the main figures of R13 (release 1.1) and R16.
Utilization is the project's own figure (scripts/check_floorplan.py on the
final layout): the top's cells other than taps, fill, decaps and diodes,
over the core less the macros and their 10 um halos.

================================  ==================  ==================
Figure                            R13                 R16
================================  ==================  ==================
Die                               2,820 x 1,880 um    2,580 x 1,720 um
Die area                          5.30 mm2            4.44 mm2
Core area                         4.81 mm2            4.14 mm2
Top utilization                   8.5% of 1.73 mm2    13.4% of 1.09 mm2
Wire length                       1.106 m             1.094 m
Insertion, ss (flat)              5.037 ns            5.261 ns
Skew, ss (flat)                   0.300 ns            0.349 ns
Top setup, func, ss               +1.318 ns           +1.025 ns
Top hold, func, ff                +0.091 ns           +0.096 ns
Flat setup / hold                 +0.514 / +0.091 ns  +0.514 / +0.094 ns
Top setup, shift, ss              +19.877 ns          +20.104 ns
Power, workload                   134.48 mW           134.38 mW
Static IR drop, top               0.662%              0.669%
Synthesized top cells             8,646               8,606
================================  ==================  ==================

The worst top setup path is again the margin controller's vertex scaling
(trial_scale to partial_low_y), and the worst hold path the AXI inputs
(axi_rready at +0.096 ns). The 40 fewer cells are the queue's third slot and
its pointers. The latest clock sink is the former's read data register in
the channel (5.26 ns at ss), and the earliest u_cnt0's clk0.

3 Lane budgets, scan and SRAM pins
==================================

The lane budget check met all 56 figures. seg_valid reaches the lanes at
4.48 to 5.56 ns against 6.0, the lanes' hit outputs need at most 6.25 ns of
6.5 (u_lane0), and the tightest minimum is 0.089 ns over 0.5 (u_lane0
seg_y1[7]). runs/lane_budgets.txt, flat_timing.txt, flat_paths.txt and
worst_paths.txt are generated from these runs. The nine scan chains are
1,150 flops each and shift clean.

The SRAMs stand in orientation FS. runs/mte_top_sram_pins.png shows the
router's wiring around the first counter gap: u_cnt0's east-edge read
address, u_cnt1's west-edge write address, its north-edge write data and its
south-edge read data, and u_sbuf1's north-edge port. Every SRAM signal pin
in use is connected: the router finished with no violation, and sign-off's
LVS and DRC passed.

4 What the records leave out
============================

Sign-off's rtl check, the equivalence of the RTL with the layout's netlist,
is not a full proof at the lane. In R16 it proved 1,554 of the 2,091
registers' next states, and 537 of 6,288 compare points (the edge units'
left1 and other cross-product bits) rest on 64 random runs of 20,000 cycles,
with no difference. R13 and R14 left 482 points to the random runs; the
share changes from run to run with the prover's time under load. The
project's own equivalence check proves the lane's placed netlist equal to its
RTL in full (CI), and sign-off's equiv check proves the final netlist equal
to the synthesized one in full. At the top both the rtl and the equiv check
are full proofs, with scan_en, scan_mode and the lanes' scan_in held at 0 and
the scan outputs left out, as their notes say.

5 Bench and mutants
===================

With the design's own bench alone (the release bars' condition) the top's
mutants were 29 of 30 and 18 of 20 in control, and the lane's 28 of 30 and
17 of 20; coverage 99.4% and 98.7% at the top, 100% at the lane. The survivors
are those of R13. The former's queue write enable stuck at 1 writes a slot
that is empty or emptied in the same cycle: the formal queue proof shows that
a full queue always gives up its oldest sample in that cycle, so the mutant
changes nothing that the specification's lane behaviour can reach. The
testbench is locked for this release and was not changed.
