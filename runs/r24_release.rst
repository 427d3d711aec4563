..
   ==========================================================================
   r24_release.rst : release 1.5 built and signed off from a clean clone
   ==========================================================================

=========================================
R24 Release 1.5 from a clean clone
=========================================

A clean clone of commit 30bb10f, which holds no tag, ran ``make signoff
SIGNOFF_FLAGS=--release`` on 8 threads (32 min 18 s). The build rebuilt
release 1.4 from its commit by the release table, compared it with its
manifest, built the lane from this commit's files and made the metal-only
change on the rebuilt top. Both levels gave SIGNOFF PASS under the release
bars, with nothing open: the lane (30 checks) against its record from R21,
the top (33 checks) against its record from R23, the frozen check against
the rebuilt release 1.4 top and the planted faults among them. Every own
check passed and rejected its bad inputs (runs/r24_release_signoff.txt).

The clone's six final files (both levels' DEF, GDS and netlist) were byte
for byte those of the committed manifest, which R23 wrote, so the change is
rebuilt exactly from the committed files.

The other release runs are given in the following table.

==============================================  ==================================================
Run                                             Verdict
==============================================  ==================================================
``make handoff handoff-bad`` (same clone)       twelve read-backs PASS; three bad inputs stopped
``.ci/run`` (fresh clone, empty HOME)           13 of 13 in 12 min 23 s
``make rebuild RELEASE=1.4`` (fresh clone,      six files byte for byte equal to release 1.4's
no tags)                                        manifest (1 min 47 s)
``make rebuild RELEASE=1.5`` (second fresh      six files byte for byte equal to release 1.5's
clone, of fda7ffa, no tags)                     manifest (10 min 50 s)
``make rebuild RELEASE=1.4`` (same clone)       six files equal to release 1.4's (2 min 10 s)
``make rebuild RELEASE=1.9`` (same clone)       stopped: no release 1.9 in the table
``make rebuild RELEASE=1.3`` to ``1.0``         each built lane and top-place from its commit
(``REBUILD_GOALS="lane top-place"``,            (46 to 73 s); nothing compared
``REBUILD_COMPARE=no``)
==============================================  ==================================================

The sign-off of releases 1.3 to 1.0 was not run again.

``make handoff handoff-bad`` took 2 min 49 s. The read-backs of the hand-off
views gave, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in func mode,
setup +0.419, +1.794 and +2.110 ns and hold +0.524, +0.255 and +0.123 ns for
the lane, and setup +0.747, +2.387 and +3.018 ns and hold +0.425, +0.186 and
+0.091 ns for the top; shift mode passed at every corner. Its bad inputs (a
SPEF without one net, an SDC that does not stand alone, a LEF with repeated
antenna entries) each failed. At commit 30bb10f the ECO base's stamp held the
thread counts of the calling goal, so the hand-off's four layout threads made
it build release 1.4's base once more (equal to the manifest, and the final
files stayed equal to release 1.5's manifest); commit 930be5d leaves the
thread counts out of that stamp, since the rebuild pins the release's own.
