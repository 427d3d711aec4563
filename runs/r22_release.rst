..
   ==========================================================================
   r22_release.rst : release 1.4 from a clean clone
   ==========================================================================

===================================
R22 Release 1.4 from a clean clone
===================================

Release 1.4 is commit 407b374 (tag v1.4), the 100 MHz grade with spare cells
and the metal-programmable revision. A clean clone of it ran ``make signoff
SIGNOFF_FLAGS=--release`` in 21 min 15 s on 8 threads. Both levels were built
from synthesis, and their final layouts came out byte for byte those of R21.

===========  =========================================================
Level        Verdict
===========  =========================================================
mte_lane     SIGNOFF PASS, 30 checks, record 18 of 18 against R21
mte_top      SIGNOFF PASS, 32 checks, record 19 of 19 against R21
===========  =========================================================

Every own check passed and rejected its bad inputs: scan shift and resets,
the reset X check, flat timing, clocks, interface and SRAM paths, lane
budgets (56 of 56), spare clusters at both levels with their five bad
layouts, the 90 MHz grade and the supply feed points. The generated records
and pictures that the run writes came out unchanged. ``make handoff
handoff-bad`` then built the views with the spares, read all twelve back
(mode, corner and level) and stopped on its three bad inputs.

``make rebuild TAG=v1.4`` then built the tag's files alone in
build/rebuild/v1.4 and compared both levels' final DEF, GDS and netlists
with the manifest of the release: all six files were equal, byte for byte. ``make rebuild-bad`` found
the manifest's changed checksum, as it should.

CI (``.ci/run`` on a fresh clone of the same commit, with an empty home
folder) passed 13 of 13 checks in 12 min 4 s. The excerpt of these runs is
runs/r22_release_signoff.txt.

Releases 1.3 (0043634), 1.2 (c20c47b), 1.1 (34ad3a7) and 1.0 (9aec1de)
were each built through ``make lane top-place`` from their own tags by
``make rebuild TAG=... REBUILD_GOALS="lane top-place" REBUILD_COMPARE=no``
on 8 threads, in 1 min 22 s, 57 s, 57 s and 56 s; all four finished without
error. Their sign-off was not run again, and their layouts were not compared,
since they hold no manifest.
