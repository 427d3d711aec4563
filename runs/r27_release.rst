..
   ==========================================================================
   r27_release.rst : release 1.6 from a clean clone
   ==========================================================================

====================================
R27 Release 1.6 from a clean clone
====================================

Release 1.6 is commit 5e0e1e1 (5e0e1e1ddb073f065828435cb87eb3bd547219b0).
A clean clone of it without tags ran ``make signoff
SIGNOFF_FLAGS=--release`` on 8 threads. Both levels were built from the
RTL, and their six final files came out byte for byte equal to the
release manifest.

===========  ==============================================================
Level        Verdict under the release bars
===========  ==============================================================
mte_lane     SIGNOFF FAIL: bench, coverage, mutants and gate simulation,
             from the locked testbench's ID checks alone; record 18 of 18
mte_top      SIGNOFF FAIL: bench, coverage, mutants, gate simulation, seven
             faults and levels, from the same cause; record 19 of 19
===========  ==============================================================

The release bars take nothing as open, so the items that ``signoff/pending``
lists with the locked testbench's ID checks fail there (specification,
section 17.5). Every other check of both levels passed, and each level's
figures lay within 2% of R26's record. The make stopped at the lane's
verdict, so the top's sign-off and the own checks were run after it on the
same clone, with the same flags.

The own checks then passed on the clean clone and each rejected its bad
inputs (3 min 8 s with the hand-off): scan shift and resets at both levels,
the reset X check, flat timing (setup +0.417 ns at ss, hold +0.117 ns at
ff), clocks (insertion 5.394 ns and skew 0.355 ns at ss), interface and
SRAM paths, lane budgets 56 of 56, spare clusters at both levels, the
register block's cluster (61.7 um from its registers' middle), cell inputs,
the 90 MHz grade (lane +1.686 ns, top flat +1.528 ns at ss) and the supply
feed points. ``make handoff handoff-bad`` on the same clone read all twelve
(level, mode, corner) views back with PASS (the top's hold +0.111 ns at
ff_n40C_1v95 from its own views) and stopped its three bad inputs. The
lane's sign-off took 8 min 35 s and the top's 12 min 19 s.

Rebuilds
========

On a fresh clone of commit 9070493 without tags, ``make rebuild`` gave:

=======  =======================================  ==========  ========
Release  Result                                   Goals       Time
=======  =======================================  ==========  ========
1.6      six files equal to its manifest          both GDS    2 min 39 s
1.5      six files equal to its manifest, on      both GDS    10 min 33 s
         release 1.4 rebuilt as its base, equal
1.4      six files equal to its manifest          both GDS    1 min 59 s
1.3      built, not compared (no manifest)        lane,       1 min 10 s
                                                  top-place
1.2      built, not compared                      as 1.3      41 s
1.1      built, not compared                      as 1.3      40 s
1.0      built, not compared                      as 1.3      40 s
1.9      stopped: no release 1.9 in the table     --          --
=======  =======================================  ==========  ========

CI
==

``.ci/run`` on a fresh clone of commit 9070493 with an empty HOME passed 13
of 13 checks in 5 min 13 s. Its sign-off stages give SIGNOFF OPEN on the
listed items, which CI takes as a pass.
