..
   ==========================================================================
   release_notes.rst : releases, rebuilds and known weaknesses
   ==========================================================================

===========================
mulgara-mte release notes
===========================

1 Releases
==========

mulgara-mte is released as one commit that builds both levels, the lane
mte_lane and the top mte_top. The repository keeps no tags, so the releases
are named in the release table runs/releases.txt (release, commit and
manifest), which ``make rebuild RELEASE=...`` reads. Releases 1.4 and 1.5
carry a manifest of both levels' final DEF, GDS and netlists, and the earlier
releases have none. The releases are listed in the following table, with the
run that signed each one off.

=======  ========  ============  ========================================  ==========
Release  Commit    Grade         Change                                    Signed off
=======  ========  ============  ========================================  ==========
1.0      9aec1de   90 MHz        first release, top of 2,820 x 1,880 um    R12
1.1      34ad3a7   90 MHz        lane ready registered in the top          R14
1.2      c20c47b   90 MHz        top outline of 2,580 x 1,720 um           R17
1.3      0043634   100 MHz       100 MHz grade                             R20
1.4      407b374   100 MHz       spare cells and layout revision           R22
1.5      30bb10f   100 MHz       overflow interrupt in metal alone         R24
1.6      5e0e1e1   100 MHz       power, a base release from the RTL        R26, open
1.6.1    f4eb3cc   100 MHz       testbench for release 1.6, its masks      R28
1.7      324e8b6   100 MHz       EM check and fix, a base release          R32, R33
=======  ========  ============  ========================================  ==========

Release 1.7 is the current release. Its commit is given in the release
table, since a commit cannot name itself, with its own manifest. It adds an
electromigration check of both levels and fixes what the check found on
release 1.6's layouts, which changes every mask (section 8). Release 1.6
was not signed off under the release bars, since the testbench, then
locked, expected release 1.5's ID (section 6.2); release 1.6.1 brought the
testbench up to release 1.6 and was signed off with nothing open (section
7). The *mulgara-mte integration notes* give the chip team the block's
pins, supply feed, clocks, resets, scan, timing, power, EM figures and how
to read the revision.

2 Release history
=================

2.1 Release 1.0
---------------

Release 1.0 (commit 9aec1de) is the first release, at the 90 MHz grade, with
the top in a die of 2,820 x 1,880 um (5.30 mm2). Its layouts carry decap
cells, a post-route ECO stage, the top's lane reset tree and the delay cells
that hold the lanes' minimum port budgets (R10). The candidate of R11
(commit 22d4791) failed the floorplan check in CI, and release 1.0 is that
candidate with the check's table of unit areas corrected. ``make signoff`` on
a clean clone gave SIGNOFF PASS at both levels, with setup +0.515 ns in the
lane and +1.009 ns at the top, and CI passed 11 of 11 (R12). The release bars
were not applied, because the lane budget check had one open miss
(seg_ready's output maximum of 8.26 to 8.63 ns against 6.5 ns) and the
testbench's checkers ran only as a second bench.

2.2 Release 1.1
---------------

Release 1.1 (commit 34ad3a7) registers each lane's seg_ready in the top, in
one flop placed just below the pin, and the dispatcher selects lanes from
registered state by one and-or level for each lane (R13). The RTL freeze was
lifted for this one change, which was reviewed before the RTL changed
(*mulgara-mte design review*, section 2). It closed the lane budget miss of
release 1.0, and all 56 budget figures were met. The lane did not change.
Sign-off with the release bars on a clean clone gave SIGNOFF PASS at both
levels with nothing open, with top setup +1.318 ns and hold +0.091 ns, and CI
passed 11 of 11 (R14).

2.3 Release 1.2
---------------

Release 1.2 (commit c20c47b) lays the top out in a die of 2,580 x 1,720 um
(4.44 mm2, 3:2), with the counter row centred under the lane row. That
position was chosen from three that were laid out through routing (R15).
The segment former's queue holds two slots instead of three (R16). The lane
is byte for byte release 1.1's. Sign-off with the release bars on a clean
clone gave SIGNOFF PASS at both levels, with top setup +1.025 ns and hold
+0.096 ns, and CI passed 13 of 13, the formal queue proof among them (R17).

2.4 Release 1.3
---------------

Release 1.3 (commit 0043634) moves the block to the 100 MHz grade, with
clk_core at 10.0 ns and clk_axi at 20.0 ns, in release 1.2's outlines.
Synthesis times late paths with a derate of 1.15 at high effort, the setting
kept from five trials (R18). The lane budgets are the plan's 6.5 ns for
inputs and 7.0 ns for outputs, the lane's decap target is 230 pF, and an SRAM
pin driven from beyond the far side of its macro gets a buffer beside the pin
(R19). Both levels were signed off at commit f984349 with setup +0.624 ns in
the lane and +0.761 ns at the top, and the same layouts met the 90 MHz grade
(R19). Sign-off with the release bars on a clean clone gave SIGNOFF PASS at
both levels with the final layouts byte for byte those of R19, and CI passed
13 of 13 (R20).

2.5 Release 1.4
---------------

Release 1.4 (commit 407b374) adds clusters of spare cells for fixes in metal
alone, 651 cells in 31 clusters in each lane and 506 cells in 22 clusters at
the top, and a layout revision in ID bits 7:0 that reads 0x01 (R21). The
lane's decap target became 236 pF, which misses its rule by 0.55%
(section 5.1). Release 1.4 is the first with a release manifest and a rebuild
target. Both levels were signed off at commit 2fcacc1 with setup +0.664 ns in
the lane and +0.897 ns at the top (R21). Sign-off with the release bars on a
clean clone gave SIGNOFF PASS at both levels, ``make rebuild`` reproduced both
levels' final layouts byte for byte, and CI passed 13 of 13 (R22).

2.6 Release 1.5
---------------

Release 1.5 (commit 30bb10f) adds an overflow interrupt, made in metal alone
on release 1.4's top, with revision 0x02. The change was signed off at commit
c6c9de6 (R23), and sign-off with the release bars on a clean clone gave
SIGNOFF PASS at both levels with nothing open (R24). Section 3 gives the
change and its results.

3 Release 1.5
=============

3.1 Function
------------

IRQ_STATUS bit 2 (OVERFLOW) is set by every record closed at 512 words, also
when ERRORS.OVERFLOW is saturated, and is cleared by a write of 1. CTRL bit 3
(IRQ_OVERFLOW_EN) raises ``irq`` on it, and ID reads 0x4D544502. No port or
other behaviour changes. The specification gives the change in section 16.
Software tells the releases apart by the revision in ID bits 7:0
(*mulgara-mte integration notes*, section 11).

3.2 Layout and masks
--------------------

The top's final layout is release 1.4's, rebuilt from its commit, with 35
spare cells wired in by metal. No cell was added, moved, resized or removed.
In all 77 nets were routed anew, and every other net is byte for byte release
1.4's. The frozen check counts 75 of them as rerouted, since two have one pin
and no wire. The new RTL, synthesized in the spares' cells alone, gives
11,495 cells, which is sign-off's synthesized netlist of the top. The lane is
release 1.4's, byte for byte.

The masks that changed from release 1.4 are given in the following table.
The base layers and met5 are release 1.4's.

==================================  ============================================
Masks                               Change
==================================  ============================================
li1                                 landings of new contacts
mcon, met1, via, met2, via2, met3   new wire
via3, met4                          one segment removed from a rerouted net
==================================  ============================================

3.3 Spare cells used
--------------------

The following table gives the spares used in each cluster that the change
touched, and those left in it. runs/eco_changes.txt gives each spare's
function and distances.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Cluster
     - Used
     - Left
   * - 2
     - buf_4, inv_2, inv_4, nand2_2
     - a21oi_2, buf_2, 2 diode_2, 2 inv_2, mux2_1, nand2_2, 2 nor2_2,
       o21ai_2, 2 sdfxtp_1, xor2_2
   * - 3
     - buf_4, inv_2, inv_4, nand2_2
     - a21oi_2, buf_2, 2 diode_2, 2 inv_2, mux2_1, nand2_2, 2 nor2_2,
       o21ai_2, 2 sdfxtp_1, xor2_2
   * - 5
     - a21oi_2, buf_2, buf_4, 3 inv_2, inv_4, nand2_2, nor2_2, o21ai_2
     - 2 diode_2, mux2_1, nand2_2, nor2_2, 2 sdfxtp_1, xor2_2
   * - 11
     - buf_4, inv_2, nand2_2
     - a21oi_2, buf_2, 2 diode_2, 2 inv_2, inv_4, mux2_1, nand2_2, 2 nor2_2,
       o21ai_2, 2 sdfxtp_1, xor2_2
   * - 13
     - a21oi_2, buf_4, 2 inv_2, mux2_1, sdfxtp_1
     - buf_2, 2 diode_2, inv_2, inv_4, 2 nand2_2, 2 nor2_2, o21ai_2,
       sdfxtp_1, xor2_2
   * - 16
     - buf_2, buf_4, inv_2, inv_4, 2 nand2_2, nor2_2, sdfxtp_1
     - a21oi_2, 2 diode_2, 2 inv_2, mux2_1, nor2_2, o21ai_2, sdfxtp_1,
       xor2_2

3.4 Sign-off
------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of 30bb10f
without tags in 32 min (R24). It rebuilt release 1.4 from its commit, made
the change, and gave SIGNOFF PASS under the release bars at both levels, with
nothing open. The checks included the frozen check against the rebuilt
release 1.4 top, the equivalence check against the new RTL synthesized in the
spares' cells (a full proof), the rtl check against the new RTL and the
planted faults. All 21 planted faults were caught, 3 in the lane, and 6 from
the reviews and 12 of the new terms at the top. Every own check passed and rejected its bad
inputs, and the clone's final files equalled the release manifest byte for
byte.

``make handoff handoff-bad`` on the same clone built the hand-off views of
both levels after the change in 2 min 49 s. It read all twelve (level, mode,
corner) back with PASS, the top's hold being +0.091 ns at ff_n40C_1v95 from
its own views, and stopped its three bad inputs. At that commit it also built
release 1.4's base once more, because the base's stamp then held the calling
goal's thread counts. Commit 930be5d leaves them out. ``.ci/run`` passed 13
of 13 in 12 min 23 s on a fresh clone with an empty HOME.

4 Rebuilds
==========

A release is rebuilt from its own commit by ``make rebuild RELEASE=...``, and
its final DEF, GDS and netlists of both levels are compared with its
manifest. At release 1.4 the rebuild read its commit from a tag (R22). The
rebuilds made for release 1.5 on fresh clones without tags (R24) are given in
the following table.

====================================  ==========  ==============================================
Command                               Clone       Result
====================================  ==========  ==============================================
``make rebuild RELEASE=1.4``          first       all six files equal to release 1.4's manifest
                                                  (1 min 47 s)
``make rebuild RELEASE=1.3`` to 1.0   first       each built ``lane top-place`` from its
                                                  commit (46 to 73 s), nothing compared
``make rebuild RELEASE=1.5``          second      release 1.4's base, the lane and the change
                                                  from 30bb10f's files alone, all six files
                                                  equal to release 1.5's manifest (10 min 50 s)
``make rebuild RELEASE=1.4``          second      all six files equal to release 1.4's manifest
                                                  (2 min 10 s)
``make rebuild RELEASE=1.9``          second      stopped with "no release 1.9"
====================================  ==========  ==============================================

The second clone is of commit fda7ffa, the release table with release 1.5's
row. Releases 1.3 to 1.0 hold no manifest, so their layouts were built with
``REBUILD_GOALS="lane top-place"`` and ``REBUILD_COMPARE=no``, and their
sign-off was not run again.

5 Known weaknesses
==================

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so every path that touches an SRAM, and the SRAMs' power, is an
estimate. The other known weaknesses of release 1.5 are listed below by
subject.

5.1 Miss
--------

* The lane's decap is 236 pF, 8.95 times the 26.4 pF that the built lane
  switches. This is 0.55% under the nine times of the specification's
  decoupling rule, a drop of 10.05% against 10%. The target was set from a
  first layout with spares (8.46 mW). A layout at 240 pF moved the top so
  that two clk_axi leaf buffers broke the 0.5 ns clock slew limit, and it was
  not kept (R21). Release 1.5 changes the top in metal alone and can add no
  decap cell, so the miss waits for the next base release. It is listed in
  ``signoff/pending``.

5.2 Verification
----------------

* Sign-off's rtl check is not a full proof at the lane. In R21, 532 of 6,288
  compare points (the edge units' left1 and other cross-product bits) rest on
  random runs of 20,000 cycles. The count was 537 in R16 and 482 in R13 and
  R14, since the share changes with the prover's time under load. The
  project's own equivalence check proves the lane's placed netlist equal to
  its RTL, and sign-off's equiv check proves the final netlist equal to the
  synthesized one, each in full. The top's rtl and equiv checks are full
  proofs with the scan inputs held at 0.
* Some mutants survive, each argued in the bench records to change no port
  under stimulus that the specification allows (R13, R16, R19). The former's
  queue write mutant is shown unreachable by the formal queue proof. The
  locked bench cannot be given a test for it.
* The design's own bench may not bind into the design, so it times the fixed
  paths at the SRAM macros' pins, where the segment and hit paths show only
  together (9 edges). The checkers bound to the lanes' ports, which split
  them into 4 and 5, run as a second bench. That bench counts for coverage
  and mutants but not at a release or in gate simulation.
* No run catches the dispatcher's drop of its segment one cycle after a stop,
  nor its drain term in the margin controller, because no port shows their
  effects (*mulgara-mte design review*, D2 and D4).
* The formal queue proof models the lanes from the specification's rule and
  the margin controller by assumptions, not by their RTL.
* The testbench is cycle based and runs at its own default period of
  11.111 ns. Its new steps for release 1.5 sit at the end of the framing,
  registers, reset_core and reset_axi runs, since the sign-off bench takes
  twelve runs at most.
* The cone comparison of the metal-only change proves only the register
  block's registers and compares the others by simulation. It does not
  compare clock gate enables. The equivalence check after the change proves
  the whole (*mulgara-mte design review*, E13).

5.3 Timing, power and layout
----------------------------

* The top's hold at its AXI input ports is positive by only +0.084 ns at the
  fast corner, and the tightest lane budget minimum by 0.067 ns (u_lane3,
  seg_y0[6]). Neither depends on the period.
* The 100 MHz grade rests on synthesis settings, not on RTL. The late derate
  of 1.15 was chosen from five trial settings laid out once each (R18), and
  each trial was judged by the layout tool's figures after routing, not by
  sign-off.
* SRAM pins driven from beyond the far side of their macro get a buffer
  beside the pin, found by query after repair. The rule was found on R18's
  and R19's first layouts, where such nets broke the antenna rule in the GDS
  while the layout tool's own antenna check passed them.
* The top's units are not fenced. Fenced to the planned areas, they lost
  0.55 ns of setup and added 20% of wire (R08), so the specification
  describes the placement as built and the floorplan check holds it. The
  dispatcher's segment register and the hit capture and result registers are
  held at the lane row's middle during placement only.
* The decap targets use an estimate of the decap cells' gate capacitance, and
  the IR drop is static only.
* The hand-off parasitics come from the layout tool's extraction, which reads
  more pessimistic than sign-off's (lane setup +0.419 ns against +0.664 ns,
  R21).
* Placed timing varies from one layout to the next by a few tenths of a ns.
  The top's flow figure moved between -0.01 and +0.83 ns over the trial
  layouts of R21, so the slack figures belong to this layout only.

5.4 Spare cells and the metal-only change
-----------------------------------------

* The review of the spare and revision plan was held while clusters of the
  drafted mix were already laid out through routing as a trial, so it did not
  come before the first layout with spares. None of those layouts was signed
  off or kept (*mulgara-mte design review*, section 6).
* The spares take 2.44% of the lane's and 2.62% of the top's cell area, above
  the 1 to 2% aimed at, since the distances follow from the slew limit of the
  weakest spare gate at strength 2.
* The top's cluster plan keeps 20 um back for cells that later repair moves,
  from one layout's figures (R21). A later layout that moves cells further
  fails the spare check rather than passing unseen.
* The metal-only change is planned on estimates. Each net's transition comes
  from the cell library with 0.22 fF/um on a spanning tree of its pins, and
  the delay that a patch adds comes from the tables, scaled by 1.2. Both were
  set from the change's own first layouts and are judged only by sign-off
  after routing. The plan's search is local, with six starts from a fixed
  seed, and takes about six minutes.
* The register block has one spare cluster within 100 um of its read data
  registers, and the change outgrew it. Its patches reach 150 to 330 um to
  other clusters behind spare buffers, and six clusters are no longer full,
  which leaves 16 full clusters at the top. A later fix there finds a full
  cluster up to 669 um away.
* Held clock nets keep only the default spacing from the change's new wire,
  not their non-default rules, in the routing session (*mulgara-mte design
  review*, E10).
* The change takes nine masks. li1 changes by the landings of new contacts on
  spare pins, mcon to met3 carry new wire, and via3 and met4 lose a segment of
  one rerouted net. The frozen check names the layers that it holds (via4 and
  met5), which is sign-off's meaning of its layers entry.
* Stepping the revision changes mcon and met1 at its tie cells, and li1 by the
  contacts' landings.
* A lane fix that needs a new signal from the top is out of reach, since the
  lane has no spare ports.

6 Release 1.6
=============

Release 1.6 is a base release for power. Both levels are built again from
the RTL, which holds release 1.5's function, in the same outlines, at the
100 MHz grade and on the same workload (*mulgara-mte specification*,
section 17). Every mask is new, and ID reads 0x4D544503 (revision 0x03).

6.1 Changes
-----------

The changes follow the power counts of release 1.5 (R25). The following
table names them with their estimates (*mulgara-mte specification*, section
17.2) and the result of R26.

===  ============================================  ==============  =========================
No.  Change                                        Estimate (mW)   Result (R26)
===  ============================================  ==============  =========================
P1   clock gate at each SRAM port, running in a    -27.1 top       SRAM Liberty 27.71 to
     selected cycle, the cycle after and reset                     1.03 mW
P2   hit merge registers behind gates              -1.1 top        hit merge 1.78 to 0.64
                                                                   mW, top clock network
                                                                   up 0.40 mW
P3   orientation differences for products          -1.5 lane       lane flops 6.08 to 4.46
P4   lane input, merge and result registers        -0.4 lane       mW, clock network 3.14
     gated                                                         to 2.68 mW
P5   lane tree without clkbuf_16                   -0.3 lane       taken back
P6   selected edge held for unused edges           -0.5 lane       lane logic 0.5 to 0.7
                                                                   mW lower
===  ============================================  ==============  =========================

Sign-off's power on the workload fell from 148.5 to 111.7 mW at the top and
from 17.38 to 15.01 mW in a lane. The lane's decap of 236 pF is now 9.76
times its 24.17 pF switched, which closes the miss of release 1.5.

6.2 Open items
--------------

* The testbench is locked as released in 1.5 and expects ID 0x4D544502. With
  revision 0x03 its ID checks fail in the registers, reset_core and random
  (seed 2) runs at both levels, and every other step of those runs passes.
  Sign-off's coverage and mutants checks stop on the failing run before they
  measure, gate simulation fails the same three runs on both netlists, and
  seven of the top's planted faults are judged on those runs. All are listed
  in ``signoff/pending``, so neither level gives SIGNOFF PASS under the
  release bars. Release 1.6.1 closes them in the testbench (section 7).

The release sign-off of a clean clone (R27) gave SIGNOFF FAIL at both
levels under the release bars, on these items alone, with every other check
passing, both records within 2% of R26's and the six final files equal to
the manifest. The own checks and the hand-off passed on the same clone,
``make rebuild`` reproduced releases 1.6, 1.5 and 1.4 byte for byte on a
fresh clone without tags and built releases 1.3 to 1.0, and CI passed 13 of
13.

6.3 Weaknesses
--------------

* P3 grew the lane's logic by 0.23 mW in its first layout, since the adder
  trees of the differences are wider than the products they replace, and
  the top's clock network rose by 0.40 mW with the 18 taps of the new gates
  (R26).
* The tightest lane output budget is met by 0.040 ns (u_lane3, hit_valid,
  6.960 ns against 7.0 ns at ss), and the top's hold by 0.113 ns at ff.
* One spare cluster lies beside the register block's read data and irq
  registers, 61.7 um from their middle, but the farthest of them lies
  213.7 um from it: the 33 registers spread over more than one cluster's
  reach, and three clusters among them pushed the read mux apart until it
  missed setup (R26).
* The two planted faults of the SRAM port clocks fail at the late event
  itself and never reach the macro model's latency timers, which now run
  only in the cycles that clock a port (design review, R6). Release 1.6.1
  moves the timers onto clk_core (section 7).
* The decap rule takes the workload's mean switched capacitance, while a
  cycle of the busy edge units switches about 1.5 times the mean (design
  review, R8).
* The power figures rest on activity without cell delays, so glitch power
  is in no figure, and the SRAMs' figures on their typical Liberty and the
  8 mW assumed for each (design review, R7).
* The routed repair's setup rounds, which free the cells of failing paths
  and route every net of a cell that legalizing moves, ran only on an
  earlier layout of the top; the released layouts needed none.
* 168 SRAM input pins carry a buffer beside them, since the router's own
  antenna check passes long nets along a macro's edge that sign-off fails.

7 Release 1.6.1
===============

Release 1.6.1 brings the testbench up to release 1.6 and changes no mask
(*mulgara-mte specification*, section 18). Its RTL, layouts and six final
files are release 1.6's, and ID reads 0x4D544503.

7.1 Changes
-----------

The testbench expects ID 0x4D544503, typed from the revision rule, and the
lane checks' overdue timers run at every clk_core edge instead of the
macros' gated clocks, in RTL runs and in gate runs of both netlists. A
result or segment that is still waiting when a run ends fails it. The model
holds search passes that must stop short out of the bounds of PERF_SEGMENTS
and PERF_CYCLES, which catches a controller that never sends the stop.
Three planted faults were added: the revision wrapper at 0x02, and two that
lose counter writes, which must fail through the timers' own message. The
28 pending rows that the old ID caused are gone. R28 gives the diff file by
file.

7.2 Sign-off
------------

Both levels give SIGNOFF PASS with nothing pending (R28). The function
checks are given in the following table.

=====================  ==================  ==================
Check                  mte_lane            mte_top
=====================  ==================  ==================
Coverage, lines        100.0%              99.4%
Coverage, branches     100.0%              98.6%
Mutants, all           28 of 30 (93.3%)    28 of 30 (93.3%)
Mutants, control       16 of 20 (80.0%)    19 of 20 (95.0%)
Gate simulation        24 of 24            24 of 24
Planted faults         3 of 3              23 of 23
=====================  ==================  ==================

Every other figure is R26's, which R28 recorded again unchanged. On a
clean clone of f4eb3cc without tags, ``make signoff SIGNOFF_FLAGS=--release``
gave SIGNOFF PASS at both levels, with the own checks and the hand-off
passing and the six final files equal to release 1.6's manifest. ``make
rebuild`` reproduced releases 1.6.1, 1.6, 1.5 and 1.4 byte for byte on a
fresh clone without tags, and CI passed 15 of 15 (R28).

7.3 Weaknesses
--------------

* The surviving mutants (three at the top, six in the lane by the design's
  own bench) change nothing at the top's ports under stimulus that the
  specification allows, as R28 argues for each. The lane's short-sequence
  mutant is caught only by the checkers' bench.
* The lane checks, which split the fixed paths at the lane ports, run only
  in the checkers' bench, which counts neither at a release nor in sign-off's
  gate simulation. ``make check-timers`` runs it on both netlists.
* The stop of a search pass is bounded in the model, not followed cycle by
  cycle, and the PERF_CYCLES bound is taken from the design's own
  PERF_SEGMENTS.
* Section 6.3 still holds for the design and its layouts, except for the
  SRAM-clock faults' reach of the timers, which this release closes.

8 Release 1.7
=============

Release 1.7 adds an electromigration check of both levels' power grids and
signal nets to ``make signoff`` and the own checks (*mulgara-mte
specification*, section 19), fixes what it found over its limits in the
flow's scripts, lays both levels out again and hands the EM report to the
chip. Every mask is new, and ID reads 0x4D544504 (revision 0x04). The
block's function, pins and registers are those of release 1.6.

8.1 Check
---------

``make check-em`` solves each level's grid at ff_n40C_1v95 for the workload
and for scan shift with every net switching once a cycle, and judges every
grid wire and via array against the kit's DC average figures held to 100
C. It judges every segment of every routed net, clock nets among them,
against the RMS figure for wires and the average figure for vias, with the
charge behind each segment from the slow corner's extraction (coupling
counted twice), the fast corner's slew and the rates of section 19.3. It
takes 30 seconds on both levels. Its bad inputs and 20 small cases fail or
pass as they must (``make check-em-bad``), and CI runs the small cases.

8.2 Result on release 1.6's layouts
-----------------------------------

On release 1.6's layouts the check found 22 lane segments over their limits,
on 14 clock leaf nets driven by clkbuf_16, and 178 at the top, on 14 clock
nets and 33 data nets driven by clkbuf_16, buf_12, inv_8, inv_12 and larger
(R29). Each is a 0.14 um met1 or met2 wire at the driver's pin, which the
router draws at default width even on a net with a wider rule. First trials
with weaker clock cells, a shorter top trunk and a capacitance limit in the
top's repair did not reach a passing layout (R30).

8.3 Fix
-------

The fix bounds the charge behind each driver (specification, section 19.8;
trials in R31):

* The layout stages read cell libraries whose output load limits are each
  pin's EM load, at 0.7 of the limits of a 0.14 um pin wire and a single
  via1; the lane's tree and the top's trees keep to them, the top's tree
  cells at 0.75 of them and with leaves of at most 150 um.
* The top's clock trunks run in stages of at most 1000 um along the west
  edge, 330 um in the core and 240 um in the channel, with no buffer driving
  two runs, the lane taps at the H's arm ends, and the branch buffers of each
  node on one feeder. The clk_axi trunk runs along the bottom rows over the
  sample buffers with clkbuf_8.
* On the routed database, the drivers over 90% of their EM load on OpenROAD's
  extraction (as sign-off's) with couplings doubled get a load limit and
  their nets are split with buffers of four sizes or fewer, before and after
  the setup repair; slews are then repaired again on the same extraction.
* Delay cells at a lane output pin keep 1.0 ns of its 7.0 ns budget for those
  repairs.

The revision steps to 0x04, the testbench expects ID 0x4D544504, and the
planted fault revision_0x03 (release 1.6's value) fails the registers run.

8.4 Result
----------

Both levels give SIGNOFF PASS with their figures recorded, and every own
check passes with its bad inputs rejected (R32). The EM check finds nothing
over a limit; the worst share of each class is given in the following table
against release 1.6's layouts.

============  ==============  ==============  ==============  ==============
Class         Lane, 1.6       Lane, 1.7       Top, 1.6        Top, 1.7
============  ==============  ==============  ==============  ==============
Grid wire     1.3%            1.2%            32.3%           31.9%
Grid via      13.9%           13.5%           89.0%           86.7%
Signal wire   94.6%           76.6%           146.1%          92.7%
Signal via    69.2%           62.5%           90.9%           55.3%
Clock net     109.9%          93.7%           198.8%          92.5%
============  ==============  ==============  ==============  ==============

Power on the workload is 111.1 mW at the top (limit 115 mW) and 14.77 mW in
a lane (limit 15.6 mW). Setup slack at ss is +0.074 ns at the top, against
+0.386 ns in release 1.6, and +0.316 ns in the lane. The clock insertion
delay is 5.743 ns at ss (limit 6.0 ns) and the skew 0.670 ns (limit 0.8 ns),
against 5.394 and 0.355 ns in release 1.6: the path to the lanes has two more
trunk stages. All 56 lane budget figures are met.

8.5 Release run, rebuilds and CI
--------------------------------

On a clean clone of 324e8b6 without tags, ``make signoff
SIGNOFF_FLAGS=--release`` gives SIGNOFF PASS at both levels with nothing
open, every own check passes and rejects its bad inputs, ``make handoff
handoff-bad`` passes, and the six final files equal release 1.7's manifest
(R33, 28 min 33 s on 8 threads, excerpt runs/r33_release_signoff.txt). The
release's first commit, 59eef62, did not rebuild from a fresh clone: the
rule of the EM libraries wrote its log into a folder that a build starting
with the lane had not made yet. 324e8b6 corrects that rule alone and is the
release. On a fresh clone of ad652ee without tags, the rebuilds of the
following table reproduced every release byte for byte (R33).

==============================  ==============================  ==========
Command                         Result                          Time
==============================  ==============================  ==========
``make rebuild RELEASE=1.7``    all six files equal             4 min 58 s
``make rebuild RELEASE=1.6.1``  all six files equal             2 min 22 s
``make rebuild RELEASE=1.6``    all six files equal             2 min 1 s
``make rebuild RELEASE=1.5``    all six files equal             9 min 27 s
``make rebuild RELEASE=1.4``    all six files equal             2 min 0 s
==============================  ==============================  ==========

``.ci/run`` passed 16 of 16 on a fresh clone of ad652ee with an empty HOME in
13 min 51 s, the EM check's small cases among them (R33).

8.6 Weaknesses
--------------

The figures rest on stated assumptions: activation energy 0.9 eV, exponent
2 for wires and 1 for vias, 100 C as the highest junction temperature, a
triangular current pulse as long as the driver's slew. li1, peak current,
self-heating beyond the RMS figure, the grid against the RMS figure and the
SRAMs' insides are not checked, and the SRAMs' output slews are typical.
Glitches are counted on signal vias (2 x 10^8 a second) but not on wires or
in the grid. The design review's section 9 lists twelve findings on the
plan and what was done with each. The margins of the final layout (section
8.4) are those of that layout: trials on nearly the same settings moved the
worst items by several points either way (R31), so a later re-layout must be
judged by the check again. The insertion delay keeps 0.26 ns and the skew
0.13 ns of their limits, and the top's setup 0.074 ns.

The Liberty models handed off with release 1.7, and with every release
before it, carry no on-chip variation in their setup and hold checks, so a
chip that times the block from them reads its input pins up to 0.42 ns of
setup (ss) and 0.13 ns of hold (ff) too optimistic (R34). Such a chip must
add the margins that the integration notes, section 10.1, give by pin group;
the models written after release 1.7 carry them.
