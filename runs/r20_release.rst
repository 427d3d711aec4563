..
   ==========================================================================
   r20_release.rst : release 1.3 from a clean clone
   ==========================================================================

===================================
R20 Release 1.3 from a clean clone
===================================

Release 1.3 is commit 0043634 (tag v1.3), the 100 MHz grade. A clean clone
of it ran ``make signoff SIGNOFF_FLAGS=--release`` in 23 min 17 s on 8
threads. Both levels were built from synthesis, and their final layouts came
out byte for byte those of R19.

===========  =========================================================
Level        Verdict
===========  =========================================================
mte_lane     SIGNOFF PASS, 30 checks, record 18 of 18 against R19
mte_top      SIGNOFF PASS, 32 checks, record 19 of 19 against R19
===========  =========================================================

Every own check passed and rejected its bad input: scan shift and resets,
the reset X check, flat timing, clocks, interface and SRAM paths, lane
budgets (56 of 56), the 90 MHz grade and the supply feed points. The
generated records and pictures that the run writes came out unchanged.
``make handoff handoff-bad`` then built the views at the grade (clocks of
10.0 and 20.0 ns in the stand-alone constraints), read all twelve back and
stopped on its three bad inputs.

CI (``.ci/run`` on a fresh clone of the same commit, with an empty home
folder) passed 13 of 13 checks in 12 min 47 s. The excerpt of these runs is
runs/r20_release_signoff.txt.

Releases 1.2 (c20c47b), 1.1 (34ad3a7) and 1.0 (9aec1de) were each cloned at
their tag and built through ``make lane top-place`` on 4 threads; all three
finished without error. Their sign-off was not run again.
