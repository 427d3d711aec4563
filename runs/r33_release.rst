..
   ==========================================================================
   r33_release.rst : release 1.7, release run, rebuilds and CI
   ==========================================================================

=================================================
R33 Release 1.7: release run, rebuilds and CI
=================================================

Release 1.7 is commit 324e8b6. Its first commit, 59eef62, held the same
layouts and documents, but ``make rebuild RELEASE=1.7`` on a fresh clone
stopped at the first layout stage of the lane: the rule that writes the EM
libraries sent its log to build/kit/, which a build starting with the lane
had not made yet (in the working build it existed). Commit 6dc4d18 makes
the folder first, and 324e8b6 withdraws the release table's row for
59eef62; its tree is 59eef62's with that rule corrected. ad652ee lists
324e8b6 in the release table.

1 Release run
=============

On a clean clone of 324e8b6 without tags, ``make signoff
SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS at both levels (lane 30 items,
top 32, nothing open), every own check passed and each bad input failed as
it must; ``make handoff handoff-bad`` passed; and the six final files were
equal to runs/release_manifest.txt. The whole run took 28 min 33 s on 8
threads. Its figures are R32's. The excerpt is runs/r33_release_signoff.txt.

2 Rebuilds
==========

On a fresh clone of ad652ee without tags, ``make rebuild RELEASE=...`` built
each release from its commit's files alone and compared its six final files
with the release's manifest: 1.7 in 298 s, 1.6.1 in 142 s, 1.6 in 121 s,
1.5 in 567 s and 1.4 in 120 s, each "byte for byte equal to the release:
PASS". The release 1.7 rebuild runs OpenROAD's extraction inside the repair
on the routed database (flow/common/em_extract.tcl), whose version the
manifest's tool keys do not hold (tools/README.rst).

3 CI
====

``.ci/run`` on a fresh clone of ad652ee with an empty HOME passed 16 of 16
in 13 min 51 s, the EM check's small cases among them; the release run and
a rebuild ran beside it on the same machine.
