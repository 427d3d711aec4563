..
   ==========================================================================
   r17_release.rst : release runs of release 1.2
   ==========================================================================

=============================
R17 Release 1.2
=============================

Release 1.2 is commit c20c47b. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` once, which rebuilds
both levels from synthesis and applies the sign-off command's release bars
at both levels, and then ``make handoff handoff-bad``. Another fresh clone
ran CI (.ci/run with an empty HOME) on the same commit.
runs/r17_release_signoff.txt holds excerpts of their output.

1 Verdicts
==========

The run took 23 minutes 33 seconds on 8 threads and ended with exit status
0. Both levels gave SIGNOFF PASS under the release bars with nothing open:
mte_lane with 30 checks passed (frozen, macros, rebuilt and levels not
applicable) and mte_top with 32 (frozen and rebuilt not applicable), the lock
of the limits and the testbench, the planted faults of the nine serious
review findings and the comparison with runs/signoff.csv included. At a
release only the design's own bench counts for mutants and coverage. Every
figure equals R16's, as the following table shows (ns unless said).

==============================  ==============  ==============
Figure                          mte_lane        mte_top
==============================  ==============  ==============
Die area (um2)                  365,340         4,437,600
Setup slack, func, ss           +0.515          +1.025
Hold slack, func, ff            +0.115          +0.096
Power, workload (mW)            14.93           134.38
Static IR drop, stated feed     0.012%          0.669%
Mutants, all / control          93.3% / 85%     96.7% / 90%
Lines / branches covered        100% / 100%     99.4% / 98.7%
==============================  ==============  ==============

The lane's figures are those of release 1.1 (R14). Its rtl check passed with
the note that it is not a full proof: 1,554 of 2,091 registers' next states
proved, 537 of 6,288 compare points on 64 random runs of 20,000 cycles. The
top's rtl check proved all 1,974 registers.

2 Own checks
============

``make supply-feeds checks checks-bad supply-feeds-bad``, part of the run,
passed, and every own check rejected its bad input. Flat timing gave
+0.514 ns of setup at ss and +0.094 ns of hold at ff, clock insertion 5.26 ns
and skew 0.35 ns at ss, the nine scan chains shifted clean, and the lane
budget check met all 56 figures.

3 Hand-off, CI and earlier releases
===================================

``make handoff`` built the views of release 1.2 and read all twelve back
without an error, and found one antenna entry of each kind on every abstract
pin. ``make handoff-bad`` stopped on all three bad inputs. CI passed 13 of 13
checks in 13 minutes 38 seconds, the formal queue proof and its two bad
inputs among them. Clones of release 1.1 (34ad3a7) and release 1.0
(9aec1de) each built both levels through the top's placement from their own
commits without an error (``make lane top-place``); their sign-off was not
run again.

4 Not covered
=============

The second bench, whose checkers split the segment and hit paths at the
lane ports, does not count at a release; it ran in R16. Gate simulation runs
the design's own bench only.
