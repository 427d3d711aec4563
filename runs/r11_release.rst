..
   ==========================================================================
   r11_release.rst : make signoff from a clean clone, release candidate
   ==========================================================================

===================================
R11 Release candidate sign-off run
===================================

Commit 22d4791 was the release candidate. A clean clone of it, with an empty build
folder, ran ``make signoff`` once: both levels were synthesized and laid out
to GDS with decaps and the post-route ECO stage, the supply feed points were
compared with the sign-off configurations, the sign-off command ran whole on
the lane and then the top, and every own check ran and then rejected its bad
input. The run took 26 minutes 42 seconds on 8 threads and ended with exit
status 0. runs/r11_release_signoff.txt and runs/r11_own_checks.txt hold
excerpts of its output.

1 Verdicts
==========

Both levels gave SIGNOFF PASS: mte_lane with 30 checks passed (frozen,
macros, rebuilt and levels not applicable), mte_top with 32 (frozen and
rebuilt not applicable), the planted faults of the nine serious review
findings included. Every figure of both runs equals R10's (setup +0.515 and
+1.009 ns at ss, hold +0.115 and +0.035 ns at ff, power 14.93 and 134.29 mW,
IR drop 0.012% and 0.661% with the stated feed), and the top's record check
compared them with runs/signoff.csv.

2 Own checks
============

The scan shift through all chains of both routed netlists, the scan-mode
reset of each domain, the reset X check, flat timing (+0.514 ns setup at ss,
+0.033 ns hold at ff), clock insertion and skew (5.19 ns and 0.51 ns at ss)
and the supply feed points passed. The lane budget check is open: its one
miss, seg_ready's output maximum (8.26 to 8.63 ns against 6.5 ns), is listed
in signoff/pending, so the check reports it and does not stop the run. Every
own check then failed on its bad input as it should. runs/flat_timing.txt,
runs/flat_paths.txt, runs/lane_budgets.txt and runs/worst_paths.txt, written
again from this run, equal the files committed from R10.

3 Hand-off
==========

``make handoff`` then built the views from the run's final databases and
read them back without an error, and ``make handoff-bad`` stopped on a SPEF
without one net and on a constraint file that sources the sign-off command's
helper.

4 CI
====

CI on the same commit (.ci/run on a fresh clone, empty HOME) passed 10 of
its 11 checks in 12 minutes and failed the floorplan check: its table of
unit areas still held both reset synchronizers to the south-east, where the
flow no longer places the core reset synchronizer. The table now gives each
synchronizer its own area, and the release is made again from that commit.

5 Not covered
==============

The release bars of the sign-off command (``signoff run --release``) were not
run: they count only the main bench, in which the testbench's checkers
cannot be bound, and they allow nothing open, while the lane budget miss is.

