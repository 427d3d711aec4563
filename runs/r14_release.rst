..
   ==========================================================================
   r14_release.rst : release runs of release 1.1
   ==========================================================================

=============================
R14 Release 1.1
=============================

Release 1.1 is commit 34ad3a7. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` once, which applies
the sign-off command's release bars at both levels (``signoff run
--release``), and then ``make handoff handoff-bad``. Another fresh clone
ran CI (.ci/run with an empty HOME) on the same commit.
runs/r14_release_signoff.txt holds excerpts of their output.

1 Verdicts
==========

The run took 24 minutes 12 seconds on 8 threads and ended with exit status
0. Both levels gave SIGNOFF PASS under the release bars with nothing open:
mte_lane with 30 checks passed (frozen, macros, rebuilt and levels not
applicable) and mte_top with 32 (frozen and rebuilt not applicable), the
lock, the planted faults of the nine serious review findings and the
comparison with runs/signoff.csv included. At a release only the design's
own bench counts for mutants and coverage. Every figure equals R13's, as
the following table shows (ns unless said).

==============================  ==============  ==============
Figure                          mte_lane        mte_top
==============================  ==============  ==============
Setup slack, func, ss           +0.515          +1.318
Hold slack, func, ff            +0.115          +0.091
Power, workload (mW)            14.93           134.48
Static IR drop, stated feed     0.012%          0.662%
Mutants, all / control          93.3% / 85%     96.7% / 90%
Lines / branches covered        100% / 100%     99.4% / 98.7%
Clock skew (own registers)      0.127           0.291
==============================  ==============  ==============

2 Own checks
============

The supply feed points, the scan shift through all chains and the
scan-mode resets at both levels, the reset X check, flat timing (+0.514 ns
setup at ss, +0.091 ns hold at ff), clock insertion and skew (5.04 ns and
0.30 ns at ss) and the lane budgets (56 of 56 figures met in the four
placements) passed, and every own check then failed on its bad input.

3 Hand-off and CI
=================

``make handoff`` built the views of release 1.1 and read all twelve back
without an error. Each abstract gave every antenna area once, and the lane
abstract handed off was the file that the top's layout and sign-off read.
``make handoff-bad`` stopped on all three bad inputs. CI passed 11 of 11
checks in 11 minutes 27 seconds.

4 Not covered
=============

The second bench, whose checkers split the segment and hit paths at the
lane ports, does not count at a release; it ran in R13. Gate simulation runs
the design's own bench only.

Sign-off's rtl check passed the lane with a note that this record did not
give: it is not a full proof. It proved 1,609 of the 2,091 registers' next
states, and 482 of 6,288 compare points (the edge units' left1 and other
cross-product bits) rest on 64 random runs of 20,000 cycles, with no
difference. The top's rtl and equiv checks were full proofs with the scan
inputs held at 0 and the scan outputs left out.
