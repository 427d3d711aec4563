..
   ==========================================================================
   r18_grade_synthesis.rst : synthesis for the 100 MHz grade
   ==========================================================================

=======================================
R18 Synthesis for the 100 MHz grade
=======================================

Release 1.2's layouts, timed at 10.0 ns, would miss by about 0.60 ns in the
lane and 0.09 ns at the top (R16's slack less 1.111 ns). Both worst paths
were ripple chains of full adders. This run found why synthesis built them,
tried five sets of synthesis settings through routing, and signed both
levels off at 10.0 ns with the kept set.

1 Cause
=======

Synthesis builds every sum for the clock that it is given and trades the
spare time for area. For 11.111 ns it built the lane's 10-bit segment
difference (``segment_dy``) as nine sky130_fd_sc_hd__fa_1 cells in a row.
Its own timing of that path, from the synthesis run of release 1.2's RTL
and constraints:

::

    0.7349     0.7349 ^  seg_y0_reg[0]$_DFF_P_/CLK -> Q (dfxtp_1)
    0.2671     1.0020 v  _21622_/B -> Y (nand2_1)
    0.9519     1.9539 v  _21625_/CIN -> COUT (fa_1)
    ...        (seven more fa_1, 0.946 ns each)
    1.0827     9.6598 v  _21641_/CIN -> SUM (fa_1)
               0.7732    slack (met)

The chain was met by synthesis's estimate, and the layout then took more
than the estimate left: scan flops replace plain ones after the floorplan
(0.43 to 0.45 ns of setup at ss against about 0.25 ns), and registers behind
a clock gate arrive up to 0.2 ns apart. The edge units' products and the
margin controller's offset and partial products ended in the same kind of
chains (R16's worst paths: 9 to 12 fa_1 stages in the lane, 8 to 9 fa_2 at
the top).

2 Trials
========

Each trial synthesized both levels and laid them out through the post-route
repair in a scratch copy of the flow, at 10.0 ns. The figures are the layout
tool's, after routing, at ss_100C_1v60. Trials A to E kept the lane budgets
of release 1.2 (6.0 and 6.5 ns); F used those of the plan (6.5 and 7.0 ns).

=====  ==============================================  ==========  =============  =========  =============  ==========
Trial  Synthesis                                       Lane cells  Lane setup     Top cells  Top setup      Top skew
=====  ==============================================  ==========  =============  =========  =============  ==========
A      period 10 ns, derate 1.05, medium effort        18,651      +0.138 ns      9,034      +0.671 ns      0.621 ns
B      late derate 1.10, medium effort                 19,349      +0.171 ns      9,163      +0.998 ns      0.454 ns
C      late derate 1.10, high effort                   18,344      +0.129 ns      (B's)      +0.723 ns      0.476 ns
E      late derate 1.15, high effort                   19,285      +0.318 ns      9,219      +0.793 ns      0.379 ns
F      derate 1.05, 0.4 ns more setup margin, high     18,500      +0.378 ns      8,661      +0.276 ns      0.438 ns
=====  ==============================================  ==========  =============  =========  =============  ==========

At 10 ns alone (A) synthesis already builds prefix carry networks where the
chains were, and the lane's fa_1 count falls from 1,533 to 1,181, but both
levels end with little to spare. A late derate of 1.15 (E) gave the lane the
most slack of the derates, and high effort a smaller lane at equal slack
(C against B). A fixed setup margin (F) served the lane as well as E but
left the top with a third of the slack. E's settings are kept: synthesis
times late paths with a derate of 1.15, 10% above the layout's, at high
effort (specification, Synthesis for the grade). The worst lane path of E
runs through three fa_1 cells of a product tree and a prefix carry network,
not a ripple chain.

In trial C the top was not synthesized again, because the synthesis stamp
did not yet count the settings; a trial D (derate 1.15 at medium effort) was
lost the same way and not repeated. The stamp now holds the settings.

3 Sign-off at 10 ns
===================

With the kept settings and the plan's lane budgets, both levels were built
from synthesis and signed off at 10.0 ns (commits up to 0f05393 with the
lane outline of release 1.2). The lane synthesized to 18,921 cells and the
top to 9,219, within their ceilings of 34,000 and 24,000.

==========================  ============  ============
Figure (sign-off)           mte_lane      mte_top
==========================  ============  ============
Setup, func, ss             +0.624 ns     +0.951 ns
Hold, func, ff              +0.118 ns     +0.091 ns
Power (typical)             16.83 mW      145.80 mW
IR drop                     0.010%        0.701%
==========================  ============  ============

Both runs failed their record check, since runs/signoff.csv still held the
90 MHz figures. The top also failed its antenna check on one net, a repair
buffer in the gap east of u_cnt1 driving the bank's addr0[7] on its west
edge over the macro on met5 (via4 ratio 10.67 against 6). The flow's repair
had reported the net as unrepairable at every round. Since then, rounds of
the post-route antenna repair after the first keep a 15% margin and move
such a driver beside the macro pin first, which left the net clean in the
flow's check.

The plan was reviewed after these trials and before the layouts of R19
(design review, section 5).
