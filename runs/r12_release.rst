..
   ==========================================================================
   r12_release.rst : make signoff and CI on release 1.0
   ==========================================================================

=============================
R12 Release 1.0
=============================

Release 1.0 is commit 9aec1de, the candidate of R11 with the floorplan
check's table corrected. A clean clone of it, with an empty build folder,
ran ``make signoff`` once, and another fresh clone ran CI (.ci/run with an
empty HOME) at the same time. runs/r12_release_signoff.txt and
runs/r12_own_checks_ci.txt hold excerpts of their output.

1 Verdicts
==========

The run took 25 minutes 19 seconds on 8 threads and ended with exit status
0. Both levels gave SIGNOFF PASS: mte_lane with 30 checks passed (frozen,
macros, rebuilt and levels not applicable) and mte_top with 32 (frozen and
rebuilt not applicable), the planted faults of the nine serious review
findings included. Every figure equals R10's and R11's, as the following
table shows (ns unless said).

==============================  ==============  ==============
Figure                          mte_lane        mte_top
==============================  ==============  ==============
Setup slack, func, ss           +0.515          +1.009
Hold slack, func, ff            +0.115          +0.035
Power, workload (mW)            14.93           134.29
Static IR drop, stated feed     0.012%          0.661%
Mutants, all / control          93.3% / 90%     96.7% / 90%
Clock skew (own registers)      0.127           0.506
==============================  ==============  ==============

2 Own checks
============

The supply feed points, the scan shift through all chains and the
scan-mode resets at both levels, the reset X check, flat timing (+0.514 ns
setup at ss, +0.033 ns hold at ff), clock insertion and skew (5.19 ns and
0.51 ns at ss) passed, and every own check then failed on its bad input.
The lane budget check is open with its one listed miss, seg_ready's output
maximum (8.26 to 8.63 ns against 6.5 ns in the four placements).

3 Hand-off and CI
=================

``make handoff`` built the views of release 1.0 (the manifest names revision
9aec1de) and read all twelve back without an error, and ``make handoff-bad``
stopped on both bad inputs. CI passed 11 of 11 checks in 11 minutes 46
seconds.

4 Not covered
=============

The release bars of the sign-off command (``signoff run --release``) were not
run, for the reasons given in R11: the testbench's checkers run only as a
second bench, and the lane budget miss is open.
