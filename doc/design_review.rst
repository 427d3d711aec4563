..
   ==========================================================================
   design_review.rst : review findings against the plan
   ==========================================================================

==============================
mulgara-mte design review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by reading the plan against the
requirements. Each finding below gives its failing case, its severity, the fix
now in the specification, and the bench run or flow step that covers it. Bench
runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hit A on bin 37 is read at edge 3 and written at edge 5; hit B on the
       same bin two cycles later is read at edge 5 and gets undefined data from
       the macro, so one count is lost. An AXI read in that cycle returns
       undefined data with OKAY.
     - serious
     - Every port-1 read is corrected from the increment stage and from a
       write-back register holding the last written bin and value
       (specification, section 7.1).
     - test=counters (hits one, two and three cycles apart on one bin in every
       bank, AXI reads under increment); the SRAM simulation model returns X
       on a read that meets a write.
   * - R2
     - The flat segment (1400,700)-(1401,700) lies on the line of the edge
       (2300,700)-(1800,700), 400 units outside. All four products are zero,
       and "opposite sign or zero" reports a false crossing.
     - serious
     - The all-zero case reports no crossing; a collinear overlap always puts
       an endpoint on the edge, which the endpoint rule reports (section 5.3).
     - test=geometry (flat segments on an edge's line inside, outside,
       touching a vertex and overlapping).
   * - R3
     - A lane frees after 8 cycles, but a registered ready adds two edges, so
       four lanes give 2.5 cycles a segment against 2.0.
     - serious
     - The lane raises seg_ready two edges before it can take its next segment
       and keeps one fixed latency with no queue (section 6.2).
     - test=workload (FIGURE cycles_per_segment against the goal of 2.0); an
       assertion in the top that at most one result arrives per cycle.
   * - R4
     - rst_axi_n falls 0.1 ns before a core edge and clears request, address
       and data inside the setup window of the core flops, so the core may
       execute a cleared request.
     - serious
     - Both clocks run during reset; the flops sampled by the other domain take
       their reset synchronously (section 10). Case S2 below extends the fix.
     - The clock-domain crossing check, which finds the raw pin reaching the
       AXI flops; test=reset_sweep (each reset asserted in each cycle of a
       read and a write, both resets together) exercises the fix but cannot
       show the setup-window failure in a zero-delay simulation.
   * - R5
     - A record cut by a core reset resumes without FIRST and is stored at the
       wrong offset; a missing LAST wraps the address or stalls the stream.
     - serious
     - Framing rules for orphan words, restart and overflow, each counted
       (section 3.2).
     - test=framing, test=reset_core.
   * - R6
     - With 5% OCV a balanced pair at 5.0 ns of insertion already shows 0.5 ns
       of skew, and 0.85 ns with the uncertainty, over the 0.8 ns limit.
     - serious
     - Skew is defined without derate or uncertainty, measured flat at each
       corner, and split 0.3 ns in a lane and 0.5 ns at the top (section 13).
     - The flat clock check on the routed block at every corner, which fails
       make signoff on a miss (0.44 ns at ss on the first routed block).
   * - R7
     - EDGE_UNITS = 1 gives 4.0 cycles a segment, which the goal of 2.0 would
       fail although the requirements accept it.
     - minor
     - The goal of 2.0 holds for two or three edge units; with one it becomes
       4.0 at RTL freeze.
     - The trial synthesis record in the runs table.
   * - R8
     - The counter row overran the core by 0.3 um, and the counter banks'
       east-side pins faced no region with drivers.
     - minor
     - The counter row starts at x = 530 with an east strip; the buffer row
       starts at 119; each pin group is listed by side (section 13).
     - The floorplan check in CI (macro orientation, keep-outs, pin sides).
   * - R9
     - Chain 8 held only the clk_axi flops and could not come within 10% of
       the other chains.
     - minor
     - Chain 8 continues through a lockup latch into clk_core flops.
     - The scan shift simulation through all nine chains of the routed top
       (eight of 1,150 flops and one of 1,142).
   * - S1
     - Rounding during scaling makes a convex polygon non-convex. With centre
       (2000,500) and polygon (1600,299), (1610,300), (2410,396), (2410,700),
       (1600,700), the trial at s = 0.5 has edges of slope 0.2 then 0.12. A
       record at y = 445 from x = 2040 to 2159 lies inside, but a per-edge
       sign test calls it outside, so the margin is overstated (0.5 or more
       against about 0.38).
     - serious
     - The inside test counts ray crossings by parity, which needs no
       convexity; an endpoint on an edge is reported by its own rule
       (section 5.3).
     - test=geometry (this polygon and record, RESULT checked against the
       model).
   * - S2
     - The reset synchronizer's output asserted asynchronously, so a core
       reset could clear read data inside the setup window of the AXI flops
       while acknowledge stayed high, returning corrupted data with OKAY.
     - serious
     - The synchronizers have no asynchronous clear; both edges of each reset
       pass through two flops, and every flop takes its reset synchronously
       (section 10.1).
     - The clock-domain crossing check, which finds an asynchronous clear
       on the synchronizers' second stages; test=reset_sweep,
       test=reset_core and test=reset_axi exercise the fix but pass without
       it.
   * - S3
     - Clearing ENABLE with a closed record stored either blocks mask writes
       for ever or tests the old record against a new mask.
     - serious
     - Disable accepts no more words, discards the open record, finishes every
       closed record with the old mask and then reports IDLE (section 8.3).
     - test=registers.
   * - S4
     - A clear requested in the cycle that a record closes overlaps pass 0,
       and the clear erases hits.
     - serious
     - No pass starts while a clear is pending or running; a clear and a record
       closing in one cycle run in that order (section 7.3).
     - test=registers.

2 Registered lane ready
=======================

The change that registers each lane's ``seg_ready`` in the top
(specification, section 6.2) was reviewed before the RTL changed for R13.
The review read the requirements, the specification's sections 6 and 12
and the planned change. The cases worked
were back-to-back segments at each N from 1 to 6, all four lanes freed in
one cycle and one lane alone, a mask of no edges, a segment offered in the
first cycle after each reset, a reset of each domain in mid-record and
mid-pass, the end of a pass, the next vertex load, a search pass stopped
with its last and its second-to-last segment, the former's queue bound,
and the fixed latencies. The planned RTL, simulated with the bench and its
bound checkers, selected every lane in the same cycle as the RTL before it
over 467,449 dispatches and 1,895 stops, with equal PERF_CYCLES and
PERF_SEGMENTS in every run, so no functional case failed. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With each ready flop beside its lane's pin, a lane's ``seg_valid``
       gathers the four registered readies across the lane row, passes the
       round-robin choice and returns, estimated at 4.4 to 5.9 ns against
       the 6.0 ns input budget. The first routed top, with the choice
       synthesized from a loop over a two-bit last-lane count (ten stages
       and a 1.3 ns hold delay cell), gave 5.95 ns at u_lane1.
     - serious
     - The choice is one and-or level for each lane from a one-hot turn
       register (section 6.2); the flops stay beside the pins, where the
       reviewer proposed the spine, since that keeps ``seg_ready``'s net
       short. ``seg_valid`` then arrives at 4.21 to 5.16 ns (R13).
     - The lane budget check (make check-budgets) on every routed top.
   * - D2
     - Without a stated rule, a segment held in the dispatcher at a stop
       could still be dispatched several cycles later.
     - minor
     - At most one segment is dispatched after the stop's cycle, and the
       dispatcher's segment is dropped at the end of the next (section 8.1).
     - No run fails without the drop: a segment kept past a stop belongs
       to a search pass after its hit. This is listed as a weakness.
   * - D3
     - Section 8.4 counted only a search pass whose hit came with its last
       segment; a pass whose stop came after the former had passed its last
       segment on also counts, as it did before the change.
     - minor
     - Section 8.4 states both.
     - The bench checks PERF_SEGMENTS against the model's bounds only.
   * - D4
     - The margin controller's new ``holding`` term in its drain condition
       never decides: a segment waits in the dispatcher only while every
       lane is busy, and the outstanding count is then above zero.
     - minor
     - Kept, so that no vertex load can start while a segment waits
       (section 6.1).
     - No run fails without it. This is listed as a weakness.

3 Floorplan of release 1.2
==========================

The floorplan of the 2,580 x 1,720 um die (specification, section 13) was
reviewed before its first layout, the floorplan study (R15). The review read
the requirements, the specification's sections 11 to 14 with the planned
floorplan, and the release 1.1 layout and its reports. The cases worked were
the ``seg_valid`` path across the lane row, the lane output budgets in all
four placements and the 0.5 ns minimum, the segment and vertex broadcasts,
the hit return to three banks and the SRAMs' half-cycle read paths, the clock
trunk from the corner, the supply feed and IR drop with room for the decaps,
congestion where the spine meets the lane and SRAM pins, and the scan chains.
The figures are estimates scaled from release 1.1's layout, since no layout
of the plan existed. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan put the banks' request and write-back registers in the
       spine, although the write-back values are read only by the bypass at
       the read data register in the channel. Each bank's 41 bits would
       cross the counter row and back, about 190 to 230 wires through the
       first gap, 88 to 106% of its raw tracks, where release 1.1 already
       carried 134 to 157 and overflowed 428 of about 520 global-route cells
       above the adjusted capacity.
     - serious
     - The read data, increment, bypass and write-back registers stay
       together in the channel under each bank, and each request register
       beside its bank's read-address pins east of the bank (section 13).
       The floorplan check's table lets the hit merge into the column east
       of u_cnt2.
     - The three arrangements' global and detailed routes (R15): no
       violations after detailed routing in any; the built layout's router
       and DRC checks (R16).
   * - F2
     - The flow's floorplan script read the arrangement from a variable that
       no make target set or recorded, so ``make top-floorplan`` and CI
       would stop, and a changed arrangement would not rebuild.
     - serious
     - The study ran each arrangement in a copy of the project with the
       variable given. The kept script holds the chosen arrangement alone
       and reads no variable.
     - CI's layout through placement (make top-place) on a clean clone.
   * - F3
     - Over the buffers, the lanes' pin windows lie over the banks' write
       pins for 388 um of the spine's length (release 1.1: 100 um), in a
       spine 62% as tall.
     - moderate
     - The overlap and the spine's congestion were judged in the study; the
       centred row (191 um of overlap) was built.
     - R15.
   * - F4
     - The hit capture register's place was not fixed. Drawn east as in
       release 1.1, lane 0's hit outputs would reach it at about 6.0 to
       6.15 ns against the 6.5 ns budget.
     - moderate
     - The placement flow holds the hit capture and result registers at
       the middle of the lanes' ``hit_valid`` pins, 35 um below the lanes,
       and the dispatcher's segment register at the middle of their
       ``seg_valid`` pins, 50 um below them, while the rest is placed
       (section 13). With the capture register alone held, a lane 1 hit
       output still reached 6.74 ns, and the broadcast register, placed
       under lane 1, left its inputs 7.04 ns; the post-route repair's
       minimum-budget delay cells for lane outputs now go ahead of the
       short paths' registers rather than on the pin's net.
     - The lane budget check (make check-budgets): 56 of 56, R16.
   * - F5
     - The outline was frozen with the RTL, and the limits and the
       integration notes give 2,820 x 1,880 um.
     - moderate
     - The locked goal of 5.30 mm2 stays and binds. The top's configuration
       adds the new outline as a goal of its own, and the integration notes
       and pin tables give the new outline.
     - Sign-off's goals check.
   * - F6
     - The met5 straps would cross the lanes at other heights than the
       lane's own IR check assumes, so the lane's feed list would change
       although its layout does not.
     - moderate
     - The power grid script sets the met5 straps' offset from the lane
       row's position, so that they cross each lane where they did before.
     - make supply-feeds leaves the lane's feed list unchanged (R16).
   * - F7
     - Text: addr1[8:7] were called port-0 pins, the buffers' clk1 was
       called tied, the outline's sums were off by up to 1 um, the clock
       split was not the lane's measured 2.3 ns, the former's place was
       given two ways and the clock branches did not follow the script.
     - minor
     - Section 13 corrected.
     - --

4 Planted faults
================

Each serious finding whose fix lies in the RTL has a planted fault in the
sign-off configuration of its level: a patch in tests/cases/faults/ that
brings the failing case back, and the check that must then fail. The
sign-off command plants each in a copy of the project. The faults are listed
in the following table.

=======  ==========================  ========  ===============================
Finding  Patch                       Level     Check that fails
=======  ==========================  ========  ===============================
R1       counter_read_bypass         mte_top   bench, test=counters
R2       collinear_crossing          mte_lane  bench, test=geometry
R3       late_lane_ready             mte_lane  bench, test=workload
R4       async_request_clear         mte_top   crossings (placed netlist)
R5       unframed_records            mte_top   bench, test=framing
S1       inside_sign_test            mte_lane  bench, test=geometry
S2       async_reset_assert          mte_top   crossings (placed netlist)
S3       disable_stops_records       mte_top   bench, test=registers
S4       pass_during_clear           mte_top   bench, test=registers
=======  ==========================  ========  ===============================

R4's patch has to bring the raw rst_axi_n pin back to the AXI slave's access
engine as a port of its own, since the fix of S2 leaves no asynchronous reset
there; it therefore clears the whole engine, state included, and not only
the request, address and data of the finding.

5 The 100 MHz grade
===================

The plan for the 100 MHz grade was reviewed after the synthesis trials of
R18 and before the layouts of R19. R18 had already laid out and signed off
both levels once at 10 ns, so the review did not come before the first
layout at the grade. The review read the requirements, the
specification's sections 11 to 14 with the plan (the grade, the 90 MHz
argument, the synthesis settings, the lane port budgets, the floorplan and
the decoupling), the release 1.2 layout and its reports (R16), the
constraints, the sign-off configurations and the working copy of the flow.
The cases worked were ``seg_valid`` across the lane row within the new input
budget, the lane outputs to the hit capture and result registers within the
new output budget and the 0.5 ns minimum, the SRAMs' half-cycle read paths
at 5.0 ns, the paths between clk_core and clk_axi at 10 and 20 ns,
insertion delay with its derate, the hold at the AXI inputs, IR drop and
decaps with 11% more switching, the synthesis change, and the 90 MHz
argument path class by path class. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The lane's outline was fixed at release 1.2's, and its floorplan
       script no longer held the utilization setting that the floorplan
       check read, so the check, and CI with it, would fail on the first
       build.
     - serious
     - The check holds the lane to the 594.32 x 614.72 um outline and its
       cells to 45 to 62% of it, and prints the utilization.
     - The floorplan check on R19 (49.8%) and its bad case; CI on the
       release commit.
   * - G2
     - The constraints for the 90 MHz timing set 11.111 and 22.222 ns and
       then read the functional ones, which set 10.0 and 20.0 ns again, so
       the 90 MHz table would have shown 10 ns timing, and its 8 ns bad
       input would have passed.
     - serious
     - The functional constraints keep a period that is set before them.
       The table gives the periods that the timer used, read from the
       capture edges of its reports.
     - make grade-90 on R19 (11.111 and 22.222 ns in the table) and
       grade-90-bad, whose 8 ns case fails at -1.376 ns.
   * - G3
     - The grade rests on the synthesis change alone: release 1.2's
       layouts at 10 ns give -0.596 ns in the lane, -0.086 ns at the top
       and -0.597 ns flat, and the plan's figures cited runs without a
       record.
     - serious
     - R18 records the cause, the five trials and the first sign-off at
       10 ns; the lane's needs in the budget table are taken from its
       10 ns sign-off (2.41 and 1.47 ns, not 2.04 and 1.67).
     - R18 and R19 sign-off at both levels; make check-budgets (R19).
   * - G4
     - No committed figure gave the SRAMs' read and write paths. Release
       1.2's increment to din0 path, shifted to 10 ns, leaves an estimated
       +0.249 ns, against the macro's typical-only setup.
     - moderate
     - make check-ports times every macro's read and write paths flat at
       both corners (runs/interface_slack.txt). The 50% duty cycle that the
       half-cycle reads assume is stated in the specification and the
       integration notes. The macro's setup check keeps no derate of its
       own: 10% of its 0.10 ns setup is far below the slack found.
     - make check-ports on R18 and R19; its bad input at 6 ns.
   * - G5
     - The lane's decap target, recomputed from the 10 ns lane's workload,
       is 230 pF against 224 pF placed (10.3% drop against 10%).
     - moderate
     - The lane's target is 230 pF; the top keeps 1,335 pF against its
       10 ns target of 1,217 pF (R19).
     - The lane's decap report (230.0 pF, R19).
   * - G6
     - clk_axi to clk_core setup falls from +1.552 to about +0.441 ns at
       10 ns on release 1.2's netlist; the integration notes' allowance
       for the two clocks' arrival rests on these paths.
     - moderate
     - The crossing and clock arrival figures of the integration notes are
       taken from the R19 flat timing.
     - make check-clocks on R19: clk_axi to clk_core setup +1.077 ns
       at ss, hold +0.266 ns at ff.
   * - G7
     - The AXI input hold (+0.096 ns) and the tightest minimum lane budget
       margin (0.089 ns) do not depend on the period, and stay small.
     - minor
     - None in the plan; both stay listed as known weaknesses.
     - Sign-off hold at ff and make check-budgets: +0.088 ns (AXI) and
       0.075 ns (u_lane3 vtx_y[7]) in R19.
   * - G8
     - The plan's clock trunk of 2.7 ns is about 2.8 ns in release 1.2's
       layout, and the reset limit's comment called 5 ns "under half" a
       clk_core period, which is exactly half at 10 ns.
     - minor
     - Both texts corrected.
     - --

6 Spare cells and revision
==========================

The plan for spare cells and the metal-programmable revision (specification,
section 15, as first drafted) was reviewed before any sign-off of a layout
with spares, but not before the first layout with spares. While the review
ran, clusters of the drafted mix, with strength 1 gates, were laid out
through routing at both levels as a trial, and that trial found the spare
flops' clock pins unconnected. None of those layouts was
signed off or kept, and the plan was changed by the findings below before
the layouts of R21. The review read the requirements,
the specification, the interface description, the integration notes, the
earlier review findings, the run records and the sign-off command's notes on
its frozen, equivalence and rtl checks and on spares, and worked the
following cases: a spare flop used for a new status bit, a fix that needs one
input high on a spare whose inputs share a tie low, a lane spare used by an
ECO, a cluster in the held groups at the middle of the lane row, the revision
bits through the read mux at 20 ns, spares against IR drop, decap and
leakage, sign-off's rtl and equivalence checks with spare flops that the
synthesized netlist lacks, and the base rebuilt on another machine. It also
recomputed the distance and checked the mix, the ties, the keep-outs, the
ECO procedure and the spare check's rules. The findings are listed in the
following table. R21 is the first layout with spares.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The distance took 10 ns/pF for the spare gates, but nor2_1,
       o21ai_1, xor2_1 and a21oi_1 rise at 21 to 23 ns/pF. At the drafted
       100 um their output wire alone costs 0.35 to 0.40 ns and their
       transition reaches 0.58 to 0.68 ns against the 0.5 ns limit, which no
       metal change can mend. The distance was also taken as a radius,
       while routes are Manhattan.
     - serious
     - Logic spares of strength 2. The distances are Manhattan, set from
       the weakest spare's slew limit (125 um): 100 um in the lane and
       200 um at the top, where a longer output wire ends in a spare buffer.
       The limit of strength 1 source gates is stated.
     - Specification 15.2; make check-spares on R21 (lane 92.7 um, top
       172.0 um).
   * - S2
     - The ECO had no way to mend in metal a rerouted net that breaks the
       antenna, slew or hold rules (the earlier repairs added diodes and
       buffers), and no method for keeping every other net's wiring.
     - serious
     - Two diode spares in every cluster, a layer hop as the only other
       antenna repair, no cell added or resized, every other net held by
       the router, and the frozen check keeping the clock tree and naming
       the changed layers.
     - Specification 15.7; the diodes in make check-spares (R21). The
       procedure is not rehearsed in this release.
   * - S3
     - A rebuild compared with the release run's databases has nothing to
       compare with on another machine, since layouts are never
       committed, and the tool versions were not compared.
     - serious
     - The release commits a manifest of the final DEF, GDS and netlists by
       SHA-256 with keys of the tool versions, settings and thread counts.
       make rebuild stops on other tools and compares every file.
     - make rebuild TAG=v1.4 and make rebuild-bad (R22).
   * - S4
     - A spare flop took the clock of the most flops near it, so the AXI
       slave's 157 clk_axi flops could be left with no spare flop. A
       splice into the nearest chain could cross clocks or follow a
       synchronizer's first stage.
     - moderate
     - A top cluster with flops of both clocks near gives its second flop
       to the other clock. A splice stays between flops of its own clock
       and never follows a first stage.
     - make check-spares on R21: every flop within 200 um of a spare flop
       of its clock (0 of 157 clk_axi and 0 of 1,817 clk_core beyond).
   * - S5
     - A fix on the lanes' seg_valid decode, with its spares 200 um away,
       adds about 0.78 ns against the 0.73 ns that the top has spare on
       that path. rst_n has 0.20 ns of top spare.
     - moderate
     - One cluster is seeded just south of the held groups. The delay that
       a fix may add on each budgeted port path is stated, and fixes on
       the rst_n path are not supported.
     - Specification 15.2; cluster 0 of the top in R21.
   * - S6
     - Gates freed by an ECO were to be disconnected, which leaves their
       inputs floating.
     - moderate
     - Freed inputs are tied to a LO output in the same change.
     - Specification 15.7 (no ECO in this release).
   * - S7
     - The revision step changes mcon and met1, two masks, and forces them
       on every metal-only release.
     - moderate
     - None. A fix almost always changes met1 at the spares' pins, so the
       step rides with it. This stays a known limit.
     - Specification 15.6.
   * - S8
     - A resynthesized cone holds cells that the clusters lack (nand3,
       a22oi, and3).
     - moderate
     - The changed RTL is synthesized with every cell outside the mix set
       as dont_use.
     - Specification 15.7 (no ECO in this release).
   * - S9
     - The spare check would fail on every layout after an ECO, its count
       rule had no reference, a removed cluster could leave every cell
       still covered, the spread of the check and of the plan differed, and
       two bad cases tried two of nine rules.
     - moderate
     - The check takes a list of used spares and then reports distance as
       a figure. The count is compared with the flow's record of clusters
       placed, which catches any removed cluster. Spread and distance
       share the plan's values. Five bad cases.
     - make check-spares and check-spares-bad (R21).
   * - S10
     - A lane fix that needs a new signal from the top has no spare lane
       port.
     - minor
     - None. Ports may not change in this release. Such fixes are stated
       as out of reach of a metal ECO.
     - Specification 15.7.
   * - S11
     - The listed fixes need four or five inverters, and a cluster had
       three.
     - minor
     - Three inv_2 and one inv_4, besides the buffers.
     - The mix rule of make check-spares (R21).
   * - S12
     - The keep-outs left a 19.56 um strip of each lane channel open to a
       cluster centre, and bound centres only.
     - minor
     - The lane row with its channels is a keep-out, centres keep a
       cluster's half size from every keep-out, and the check applies the
       keep-outs to every spare cell.
     - make check-spares on R21.
   * - S13
     - The plan gave no figures, no naming rule, and did not say how the
       utilization and scan figures treat spares. The lane's decap target
       might rise with the spare flops' clock power.
     - minor
     - Specification 15.5 gives counts, areas, leakage, clock sinks and
       the decap arithmetic. Spares are named spare_* and counted apart.
     - Specification 15.5 and 14.1 (R21).

The serious findings were S1, S2 and S3. The review found no fault in
tying one input high, the tie fanout and the npc rule, the revision path
at 20 ns, leakage, IR drop, or in the equivalence and rtl checks of the
base design, which sign-off ran with the spares in R21.

7 Release 1.5 metal-only change
===============================

The plan for release 1.5, the overflow interrupt made from the top's spare
cells on release 1.4's layout (specification, sections 15 and 16), was
reviewed before the first ECO layout run. The review read the requirements,
the specification's sections 15 and 16, the interface description, the
earlier findings, sign-off's notes on its frozen, equivalence and rtl checks
and on ECOs, the RTL change since release 1.4, and the netlist reader, the
cone comparison and the spare mapping of the change (scripts/eco). It also
read the planned routing, frozen check, equivalence setup and scan splice,
which were not yet written. The dry run of the cone comparison and the spare
mapping on release 1.4's top was repeated in a folder of its own and gave
the same cones and edits. Its 142 edits were worked through against the
release netlist, its layout and chains, and the cell library at ss. The read
data paths were timed on the release netlist with sign-off's parasitics at
ss, which reproduced sign-off's slacks. The findings are listed in the
following table. Delays and slews of the changed nets are estimates from the
cell library (0.17 fF/um, Manhattan lengths, 5% derate), since no layout of
the change exists.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The second new register is spliced behind the first, but the plan
       takes its SCE from the first flop's SCE in the release netlist,
       where the spare's own SCE edit has not been applied. The edits
       connect ``spare_5_sdfxtp_1_1/SCE`` to the tie net
       ``spare_5_tie_0_lo``, so in shift the flop loads D and chain 8 breaks
       after ``u_regs.ctrl_irq_overflow_enable``. Equivalence and rtl pass
       it, since both hold scan_en at 0.
     - serious
     - Proposed: each splice updates the netlist that the next splice reads,
       or every spliced flop takes the SCE net of the chain's last ordinary
       flop (``net6773``). The plan fails where a spliced SCE does not reach
       scan_en.
     - Shift check on the new order (make check-scan); the dry run's edits
       as its bad case.
   * - E2
     - The changed-net list in the plan's table holds only nets that gain a
       pin. Ten spare tie nets that only lose pins (34 spare inputs, for
       example ``spare_5_tie_2_lo`` and ``spare_16_tie_2_lo``) are missing.
       Held as special wiring, their old wires still reach the reused spare
       inputs and short them to the new nets.
     - serious
     - Proposed: the routed set is every net that an edit connects or
       disconnects (51 nets in the dry run), written by the plan and
       checked by the edit stage against its own list.
     - Sign-off LVS of the final layout.
   * - E3
     - Only nets driven by spares are held to a slew reach. Base drivers get
       new loads without a check: ``_07366_`` (nor2_1) 273 um against its
       83 um reach, ``_00570_`` (nor2_1) 197 um, ``_00418_`` (nand2_1)
       304 um against 168 um, ``u_axi_slave.req_wdata[3]`` (sdfxtp_1)
       279 um against 183 um, ``_01913_`` (inv_1) 183 and 119 um against
       224 um, ``_05727_`` (a221o_1) 214 um against 175 um, and ``net7287``
       (inv_4) 734 um besides its 152 um against 686 um. Estimated slews are
       0.60 to 1.40 ns against 0.5 ns. Sign-off's slew check would fail, and
       only a new plan mends it.
     - serious
     - Proposed: the plan checks every touched net against its driver's
       reach with its kept loads, and takes a signal past the reach from a
       buffer on the gate's load side or through a spare buffer beside the
       source, as section 15.2 states.
     - A reach check in the plan stage that fails on the dry run; sign-off
       slew at ss.
   * - E4
     - The plan reads the list of spare-driven nets before it adds
       repeaters, so a repeater's own net is never checked.
       ``spare_5_buf_2_0`` takes the loads of ``u_regs.irq_overflow`` in
       clusters 16 and 10, 264 and 255 um away (about 390 um as a tree)
       against buf_2's 367 um, with a slew estimated at 0.58 ns. The reach table also
       gives nand2_2 the design nand2_1's figure and the flop 100 um,
       neither of them in section 15.2 (339 and 183 um from the library).
     - serious
     - Proposed: check repeater nets as well, and use a buf_4, an inv_4
       pair or one repeater for each far cluster. The plan's reach table
       and section 15.2 give the same figures from the library.
     - The reach check above; sign-off slew at ss.
   * - E5
     - ``u_regs.ack_rdata[2]`` has +1.306 ns at ss from the clk_axi
       request registers. Its worst path runs through ``_00570_``, which
       gains the 197 um branch to cluster 13 (+0.26 ns, and +0.14 ns at the
       buf_2 behind it), and its template adds 107 and 120 um of wire, an
       a21oi_2 and an inv_2 (+0.71 ns). About +0.2 ns is left, before route
       detours, at the 100 MHz grade. ``u_regs.ack_rdata[3]`` falls from
       +1.524 to about +0.4 ns.
     - serious
     - Proposed: the fixes of E3 and E7 (``_00570_`` taken behind its buf_2
       saves the first 0.4 ns), and the templates of the read data bits in
       the clusters nearest their registers (E8).
     - Sign-off setup at ss with the release bars; make check-flat and
       make grade-90 on the final layout.
   * - E6
     - Section 15.6 (and the closing note of section 6 above) gives the read
       mux path as timed at 20 ns. The functional constraints set no
       multicycle path, so clk_axi to clk_core paths take one clk_core
       period (capture at 10.0 ns in sign-off's reports), as section 16.2
       states.
     - minor
     - Proposed: section 15.6 names one clk_core period.
     - Sign-off setup reports (E5).
   * - E7
     - A cut is taken only at an equal base net, and ties in distance are
       broken by name. ``_00939_``, the inverse of err_overflow, is taken at
       ``net7287`` at x = 1,089 um, although its complement ``net7288``
       (inv_8) runs to the register block. ``_00570_`` is taken instead of its buf_2 output
       at the same place, and the old D point of ``u_regs.irq`` is walked
       back from a buf_4 to the nor2_1 behind it.
     - minor
     - Proposed: allow a cut at a complement through a spare inverter,
       prefer the strongest of equal drivers, and keep a buffer ahead of a
       register as its old D point.
     - The reach check (E3) on the next dry run.
   * - E8
     - Every template is mapped to a21oi_2, of which a cluster has one, so
       the three templates and the walked a21oi_2 take clusters 5, 13, 16
       and 10, 100 to 300 um from the register block.
     - minor
     - Proposed: map a template also as a nor2_2 of the old net and of a
       second nor2_2, whose inputs are the inverted new register and the
       nand2_2 of the conditions, followed by an inverter, so that one
       cluster can take two templates.
     - The plan's spare table.
   * - E9
     - New nets whose loads are base cells far from any cluster (the irq
       template's 257 um, the ``ack_rdata[3]`` template's 199 um, the
       repeaters' 255 to 317 um) can break the antenna rule. A diode of the
       nearest cluster joins the net at the spare's end and protects the
       gate only where the route between them stays at or below the failing
       metal.
     - minor
     - Proposed: check antennas in the routing session before the splice,
       mend by a hop near the gate first, and name via3 and met4 in the
       frozen layers if a hop uses them.
     - Sign-off antenna check.
   * - E10
     - Held clock nets lose their non-default rules as special wiring, so
       the router keeps only the default 0.14 um from them, against 0.40,
       0.64 and 0.705 um on met1 to met3 for the tree's branch nets and 0.28
       to 0.60 um for the trunk.
     - minor
     - Proposed: blockages around held clock wires, grown by the rule's
       spacing, in the routing session.
     - make check-clocks on the final layout.
   * - E11
     - No keep item fails for this change. The used spare flops are already
       sinks of ``clknet_leaf_5_clk_core_tap6_net``, base_layers compares
       cells, and the release layout holds no metal fill. The layers entry
       lets every net on met1 to met3 change, so no check shows that the
       held nets kept their wiring.
     - minor
     - Proposed: the ECO fails where frozen's nets_rerouted differs from the
       changed-net list (51).
     - Sign-off frozen check.
   * - E12
     - The new registers keep their spare names and are paired with the
       patch netlist by their Q nets. If a Q net loses its name, equivalence
       must still prove the pairing and fails where it cannot, but the rtl
       check rests an unpaired register on random runs and passes with a
       note.
     - minor
     - Proposed: a note in rtl's points.txt fails the ECO's sign-off. The
       shift check maps spare names to register names.
     - Sign-off equivalence (full proof) and rtl checks.
   * - E13
     - The comparison is complete for this change (three changed and two
       new registers, as the RTL diff gives), but registers outside
       ``u_regs`` are compared by simulation alone, clock gate enables are
       not compared, and a lost register that is not a spare is only
       listed.
     - minor
     - Proposed: prove every register of the changed modules, compare gate
       enables, and fail on a lost register that is not a spare.
     - Sign-off equivalence, which proves the whole.
   * - E14
     - A freed gate's inputs go to the first tie of the nearest cluster
       without the room check of section 16.3, and the spare check fails a
       tie that reaches a cell that is not a spare. No gate is freed here.
     - minor
     - Proposed: one rule for the plan and the spare check, with room
       counted.
     - make check-spares with the list of used spares.
   * - E15
     - The bench additions cover each rule of section 16.1 (set at 512
       words, set while ERRORS.OVERFLOW stays 255, W1C swept across the
       overflow, ERROR and OVERFLOW together, CTRL bit 3 with strobes, irq
       timing against the other terms, core reset, ID 0x4D544502, unused
       bits). No test resets the AXI side alone with OVERFLOW and
       IRQ_OVERFLOW_EN set.
     - minor
     - Proposed: test=reset_axi sets both before its reset and checks them
       after.
     - test=framing, test=registers, test=reset_core and test=reset_axi,
       also in gate simulation of the final netlist.

The serious findings were E1 to E5. The review found no fault in the
choice of changed and new registers, the revision step (bit 0 from HI to
LO, bit 1 from LO to HI), or the template proofs, which hold for every
register state with scan_en and scan_mode at 0 and include the reset. The
reset nets that the templates use lie after the synchronizer's scan_mode
mux. It found no fault in the splice point either. Both spare flops and
``u_regs.clear_value_register[5]`` and ``[3]`` share one clock leaf after
chain 8's lockup latch, no synchronizer stage is involved, and the chains
stay within 0.5% of each other (1,151 against 1,146 to 1,149). The irq
output keeps +2.915 ns against its 5.5 ns budget, since the change leaves
its register and output wire as they are, and its D path keeps about
+2.5 ns with the new term. An estimate of pin access found clear mcon sites
under the held met1 at every used spare pin. Not checked were the routed
lengths, detours and antennas of the change, how the frozen check counts the
li1 part of new mcon vias, and the bench additions, which had not yet run.

The findings were answered before R23, the layout of the change, as
follows.

* E1: a spliced flop takes its SCE from the chain's ordinary neighbour, and
  the plan stops where an SCE would come from a tie. The shift check passes
  on the new order (R23).
* E2: the routed set is every net that an edit connects or disconnects
  (77 nets in R23), written by the edit stage itself. LVS passes.
* E3 and E4: the plan estimates each changed net's transition from the
  cell library (section 16.3) and gives weak sources and long spare nets
  repeaters of spare cells. Sign-off's transition check passes (R23).
* E5: the plan's cost counts the delay that each one-term patch adds
  against the register's slack in the release. Setup at ss is +0.897 ns
  at the grade, the release's own figure (R23).
* E6: section 15.6 names one clk_core period.
* E7: cuts keep every proved equal net and complements behind a spare
  inverter, and the plan takes the one whose driver reaches the spare best.
  A register's old point keeps the buffers ahead of it.
* E8: patches have several ways of cells and may sit at a point behind D.
* E9: routes bridge antennas in metal; no diode was needed (R23).
* E10: not answered. The router keeps the default spacing from held clock
  wires; make check-clocks passes on R23.
* E11: the frozen check names the held layers, and make check-held
  compares every other net's wiring with the release, byte for byte.
* E12: equivalence proves both new registers by their output nets (R23).
* E13 and E14: not answered; no gate is freed in this change, and the
  equivalence check proves the whole.
* E15: test=reset_axi ends with an AXI reset alone with both new bits set.

8 Release 1.6 power plan
========================

The plan for release 1.6 (specification, section 17) was reviewed after its
RTL and flow changes were written and before any layout of them. A trial
synthesis of both levels ran beside the review, and the review did not
read it. The review read the requirements, the specification's sections 11,
14, 15 and 17, the interface description, the earlier findings, R25 with
its table and script, the RTL and flow changes, the two planted faults, the
testbench with its SRAM model and checkers, and sign-off's notes on power,
activity, gating slack, mutants and faults. It also read the control logic
of the macro's netlist in the PDK, the macro's Liberty at its clock pins,
the cell library at ss for the clock gate and clock buffers, and the tap
arrivals and the register block's read data and irq registers in the top's
current build of release 1.5. In a copy of the project, sign-off's design
and bench checks ran on the changed RTL, on the changed RTL with each
planted fault, and on release 1.5's RTL with each planted fault. The
checkers' bench (the configuration's second bench) was built from its file
list and ran seven of its twelve runs (workload, geometry, counters,
closing, random seed 1, edges and reset_sweep) on the changed RTL, on
release 1.5's RTL and on each of them with either planted fault. A further
fault, which drops the counter write of every bin whose bits 3:0 are 15,
ran in sign-off's bench with the gates and in the checkers' bench with and
without them. Sign-off's mutants check and the four-state reset check
(make check-x) ran on the changed RTL, and the seed's name pattern was
tried on the spares database of the current build. No synthesis, layout,
timing or power run of the change was made, so every delay and power
figure below is an estimate. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A hit on bin 37 of u_cnt0 is read on port 1 at edge 3 and written on
       port 0 at edge 5. The macro reads while its clock is low, and its
       word line enable is the low clock and the select latched at the last
       rising edge (``control_logic_r`` of the macro's netlist, the same in
       ``control_logic_rw``). With P1 the port-1 clock stays low after edge
       3 until the bank's next read, so port 1 is still open on bin 37 when
       port 0 writes it, in every increment and through every clear. In
       release 1.5 the rising edge at edge 4 closed the access. The macro's
       model in the PDK warns of a read and a write of one address at once,
       the testbench's model returns X only when both fall in one cycle, and
       no model or Liberty describes an access held for many cycles, so no
       run shows the outcome. The buffers' port 1, whose enable is tied
       low, gets no edge in mode func, so its select flop keeps the state
       that it powers up in.
     - serious
     - Proposed: each port's gate also passes the cycle after each select
       (enable = select, or the select registered one cycle earlier), so
       that the macro latches its select high and closes the access at the
       next edge as in release 1.5. Every port is clocked during the core
       reset, so that the buffers' port 1 starts deselected. P1 then saves
       about 0.5 mW less (the buffers' port 0 clocked in at most 18.6% and
       13.3% of cycles, each bank port in about 1%).
     - An assertion in the SRAM wrapper, in every bench run, that a port's
       clock rises with the port deselected in the cycle after each select.
       If the gates stay as planned, a simulation of the macro's netlist at
       the typical corner with port 1 held open through a port-0 write of
       the same word.
   * - R2
     - Four of the five worst setup paths at ss of release 1.5's lane
       sign-off (0.663 to 0.682 ns) end in the product stage (``left2``,
       ``right4``), with 8.46 to 8.51 ns of data in 18 to 23 stages and
       full adders of up to 1.06 ns. P3 adds the subtraction of two
       products to that stage. One tree of both products' partial products
       needs two more carry-save levels, and two products with a subtractor
       need a 28-bit adder more, an estimated 1.0 to 2.0 ns at ss, so the
       stage misses by about 0.3 to 1.3 ns unless synthesis finds the
       time. The plan gives P3 no
       timing. Without P3 the lane is estimated at 16.7 mW against its
       target of 15.6 mW, so the lane's power target rests on this stage.
     - serious
     - Proposed: P3 is timed before it is accepted, by a trial synthesis
       of the lane at 10 ns with the grade's settings and a lane layout
       through the clock tree, as for the grade (R18). If the stage does
       not close, the lane keeps release 1.5's product and compare stages,
       and the plan either finds 1.1 mW elsewhere or lists the lane's power
       as a miss.
     - The trial's record in runs/, and the lane's sign-off setup slack at
       ss.
   * - R3
     - With revision 0x03 the locked testbench fails its ID checks, and
       more than the three bench runs follow from it. Sign-off's mutants
       check stops before any mutant: "with no mutant on, run test=registers
       of mte_tb does not pass" (run on the changed RTL, 55 s). Sign-off's
       gate simulation holds every run to pass on both netlists, so by its
       notes it fails in the same three runs (not run). Seven planted
       faults are judged on test=registers (five) or test=reset_core (two),
       which fail without them, so the faults check cannot pass for them.
       A release run allows nothing open. The pending list names only the
       bench runs at each level.
     - serious
     - Proposed: mutants, gate simulation and the seven faults at both
       levels stand in signoff/pending with this cause. Their figures come
       from a copy whose revision wrapper reads 0x02, the only difference
       that the testbench sees. Each of the seven faults is also judged on
       a run that does not read ID where its failing case shows. The README
       states that release 1.6 cannot sign off with the release bars while
       the testbench expects 0x02.
     - ``signoff run --only mutants,gatesim,faults`` on that copy, and the
       pending rows.
   * - R4
     - The seed's pattern expects plain brackets, but the database names
       the registers with escaped ones
       (``u_regs.ack_rdata\[0\]$_DFFE_PP_`` in the current build's spares
       database), so the pattern finds 1 of the 33 registers
       (``u_regs.irq``) and the top's spares stage stops. With the names
       found, the current placement of release 1.5 spreads the 33
       registers over 64 x 166 um. The middle of their box, where the
       search starts and which it takes when it is clear, lies 108.3 um
       from the farthest register, and the best point about 95 um, so the
       stage stops again at its 100 um check.
     - serious
     - Proposed: the pattern matches the escaped names, or the names are
       compared with their backslashes removed. The seed is the clear
       candidate that keeps the farthest register closest, not the first
       clear one from the middle. If no candidate lies within 100 um less
       the top's 20 um allowance, the read data and irq registers are held
       as a group during placement.
     - make top-spares on the first layout, which prints the distance, and
       the spare check of R5.
   * - R5
     - The 100 um is checked only in the spares stage, from the cluster's
       centre, before the clock tree, repair and legalization move
       registers (up to 20 um at the top, section 15.3), and a cluster's
       cells lie up to 25 um from its centre. The spare check does not
       measure it on the final layout, so a release could miss it unseen.
     - minor
     - Proposed: the spare check gives the farthest read data or irq
       register from the nearest full cluster's cells in the final layout
       and fails over 100 um.
     - make check-spares, and a case in make check-spares-bad that moves
       that cluster.
   * - R6
     - Both planted faults fail in sign-off's bench at the late counter read
       ("count_read: ... read at edge 16 after its pass's word-0 read,
       expected at 15" in test=geometry for either patch), whose checks run
       at each falling edge of clk_core. With release 1.5's RTL the same
       lines come at the same times. The checkers' bench fails them at the
       event as well (segment path 5 edges, hit path 6 edges), also with
       and without the gates. Neither fault reaches the latency timers that
       the SRAM model runs. Those timers now miss a lost event. With the
       further fault, the checkers' bench reports the first dropped write
       of test=workload at 402,175 ns as overdue without the gates, but at
       557,005 ns as a write out of order with them, and by its code a
       dropped write that no later write of its bank follows is not
       reported at all. Sign-off's bench, with the gates, reports it at
       402,160 ns ("writeback: ... not written within 5 edges of its
       read"). No one-cycle latency error escapes, since both benches
       measure it at the event itself.
     - minor
     - Proposed: section 17.3 and the configuration's comment state that
       the two faults show that the gates move no path, and that sign-off's
       bench times the paths on clk_core. A third fault drops the counter
       write of every bin whose bits 3:0 are 15 and is judged by sign-off's
       bench.
     - The faults check with the three faults (test=geometry).
   * - R7
     - The macro's Liberty charges 13.8 pJ at each edge of clk0 whatever
       csb0 and web0 are, and the same at clk1. The 27.1 mW of P1 is
       therefore a saving of the typical-only Liberty. The macro's energy
       at an unselected edge (its clock buffer and control flops) is not
       known. The activity comes from a run without delays, so glitches
       count nowhere, and P3 deepens the edge units' widest cone, where
       they are largest. The decap targets come from the same activity.
     - minor
     - Proposed: the release record and the README mark the power figures
       as estimates that rest on the typical-only Liberty and on activity
       without delays, and say where P1's saving comes from. A simulation
       of one lane with delays over a window of the workload gives the
       product stage's toggles in releases 1.5 and 1.6.
     - The release record of 1.6.
   * - R8
     - C_sw is the workload's mean. The edge units draw 13.23 of the lane's
       17.38 mW (76%) and run in 61.2% of the cycles, so a cycle in which
       they run switches about 1.48 times the mean (estimate, with the
       same split for switching as for all power). Nine times the mean is
       then about six times such a cycle's charge, a drop of about 14%
       against the rule's 10%. The plan's gates widen the gap, since they
       lower the mean more than a busy cycle's charge.
     - minor
     - Proposed: section 14.1 states that C_sw is the workload's mean and
       gives the lane's figure also over a window in which the edge units
       run (sign-off's power window), or the lane keeps at least release
       1.5's 236 pF.
     - The lane's decap report with both figures.
   * - R9
     - The top's tree gives each clock gate a tap of its own, a clkbuf_8
       from the trunk padded with delay cells to the lanes' arrival (in the
       current build the taps arrived at 1.3 to 3.9 ns before balancing,
       against 4.698 ns at ss). The hit merge's eight new gates add eight
       such taps, which run in every cycle and which P2's 1.1 mW leaves
       out.
     - minor
     - Proposed: P2's estimate counts the taps and their delay cells.
     - make power-counts on the layout of release 1.6.
   * - R10
     - Section 17.2 says that no register of the interface description
       changes, but ID reads 0x4D544503 while the interface description
       gives 0x4D544502 and revisions up to release 1.5. Section 11 lists
       the clock gates without the SRAM ports, the hit merge's registers and
       the lane's input, merge and result registers.
     - minor
     - Proposed: the interface description gives ID and the revision of
       release 1.6, and section 11 lists every gate.
     - --

The serious findings were R1 to R4. The review found no fault in the RTL
functions of P2 and of the lane's merge and result gates, which each move
an existing load enable onto a gate, or in the lane's input registers,
which nothing reads between loads. The differences of P3 keep every sign
and zero of release 1.5, since at every reachable input the products stay
below 2^26 (d1, d2) and 2^24 (d3, d4) in magnitude. Every new gate sits
behind mte_clock_gate with ``scan_en`` on its test enable, so every flop
still shifts, and the top's stitch balances its nine chains from the lane's
shorter chains. The four-state reset check passed on the changed RTL (7
control outputs known from cycle 7). Sign-off's bench passed every run but
the three that read ID, with 1.4993 cycles a segment, 1 cycle of
write-back and 9 edges from the buffer read to the counter write, and the
checkers' bench passed its seven runs. The gating checks of the lane's
input gates need an estimated 1.0 to 1.7 ns from the pin (the gate's clock
pin about 0.5 to 0.8 ns ahead of the registers and a setup of 0.26 to
0.45 ns at ss), within the 3.15 ns that the 6.5 ns budget leaves. The SRAM
port gates and the buffer after each (about 0.5 to 0.6 ns at ss) take the
place of delay cells on their taps, which the current build padded by 2.1
to 3.4 ns, so they do not move the top's insertion or skew (estimate). Not
checked were the timing, layout and power of the change, the lane's tree
without clkbuf_16 (whose insertion adds to the flat timing record's
5.187 ns at ss, against 6.0 ns), the coverage, gate simulation and faults
checks, the five runs of the checkers' bench that were not run, and the
macro at transistor level.

Release 1.6 bears on the three findings of section 7 that were left
unanswered as follows.

* E10: moot for release 1.6 itself, whose two levels are routed afresh
  with every clock net under its non-default rule. It stays open for the
  metal-only procedure, which takes release 1.6 as its base by default. It
  closes when the held-route session blocks the space around held clock
  wires by each rule's spacing and a spacing check of the held clock nets
  runs on the changed layout.
* E13: moot for release 1.6 itself, which makes no cone comparison and
  whose equivalence check proves the whole netlist with its gates. It
  stays open for the procedure and weighs more after release 1.6, since
  P1, P2 and P4 put load enables on new clock gates (10 at the SRAM ports
  and 8 in the hit merge at the top, and 4 in each lane), and a later
  change to such an enable is a gate change that the comparison does not
  see. It closes when the comparison takes each gate's enable cone as it
  takes a register's next state, proves every register of the changed
  modules and fails on a lost register that is not a spare, with a bad case
  that changes a gate enable.
* E14: moot for release 1.6 itself, which frees no gate and places its
  clusters afresh. It stays open for the procedure, since section 16.3
  still ties a freed gate's inputs without the room count. It closes with
  one tie rule with room counted, used by both the plan and the spare check,
  and a case in make check-spares-bad that frees a gate onto a full tie.

The findings were answered as follows before the first layout with the
changes.

* R1: taken. Each port's gate also passes the cycle after a select, whose
  rising edge finds the port deselected and closes the word line, and
  passes every cycle of the core reset, which deselects every port from
  power-up (specification, section 17.3). Sign-off's bench, gate simulation
  and the two planted faults run with it.
* R2: judged by the layout. The trial synthesis gave the lane 0.007 ns short
  of 10 ns by its estimate of the layout, with the product stage's paths
  worst. P3 stays if the placed lane meets setup after repair, and is
  otherwise taken back (sign-off's slack check).
* R3: taken. Every check that the locked testbench's ID checks stop (bench
  runs, gate simulation, coverage, mutants and the faults judged on those
  runs) is listed in the pending list with that cause, and the release is
  reported as not signed off under the release bars.
* R4: taken. The pattern takes the database's escaped names. The 33
  registers spread over more than one cluster's reach (151 um from their
  best single place in the first layout), and three clusters among them
  pushed the read mux apart until it missed setup. The plan places one
  cluster beside them, outside their box and within 100 um of its middle,
  the stage stops without such a place, and an own check holds the final
  layout to it (make check-register-spares, with a record that lacks the
  cluster as its bad input).
* R5 to R10: R10 taken in the interface description and section 11. R5 to
  R9 stand as listed weaknesses in the release notes.

Release 1.6.1 closes R3 and R6 in the testbench alone (specification,
section 18). The testbench expects ID 0x4D544503, and every row that R3
put in the pending list is gone. The lane checks' overdue timers run at
every clk_core edge, and each planted fault of R6 fails through them, in
the run and with the message given in the following table. The times are
those of the checkers' bench on the patched RTL at 10 ns, with the timers at
clk_core and, for comparison, with release 1.6's timers at the macro's
clock.

=========================  ========  ==========================================  ============  =================
Fault                      Run       Message                                     First report  Release 1.6 timers
=========================  ========  ==========================================  ============  =================
dropped_bin_15_writes      workload  hit path: bank 0 not written within 10      402,175 ns    none; a write out
                                     edges of a result                                         of order at
                                                                                               557,005 ns
dropped_record_end_writes  geometry  hit path: bank 0 not written within 10      9,175 ns      74,065 ns, for 9
                                     edges of a result                                         of the 29 lost
                                                                                               writes
=========================  ========  ==========================================  ============  =================

The design's own bench, which times the paths at the macros' pins on
clk_core, fails both faults as well, first with "writeback: ... not written
within 5 edges of its read".

9 Release 1.7 electromigration plan
===================================

The electromigration plan of release 1.7 (specification, section 19) was
reviewed before its check existed, so the check was not run, and every
current below is computed by hand with the plan's own formulas and is an
estimate. The review read the requirements, the specification's sections
11, 14, 15.6 and 19, the integration notes' section 3, the kit's nominal and
the flow's technology LEF, the constraints and the power grid and clock
trunk scripts. Short scripts read the final DEF of both levels (vias, rules,
routed wires, the top's grid), sign-off's parasitics at its three corners
(total and coupling capacitance of each net), its activity and its power per
instance. One probe in the place-and-route tool reported the driver slew and
load of the top's 423 clock nets with the fast-corner parasitics. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A wire of a net with a non-default rule is given the rule's width,
       but the router draws pin-access wires at the default width and marks
       them TAPER (783 wires on rule nets in the top, 391 on clock_trunk met1
       and met2). The driver of clk_axi_channel_1_net (0.166 pF, 21 ps)
       reaches its route through a 0.14 um met2 TAPER wire. Section 19.3
       gives 1.14 mA RMS, 98% of the 1.16 mA allowed at the rule's 0.28 um,
       which passes, and 196% at the drawn width. clk_core_channel_1_net
       also has an 8.6 um met3 TAPER wire at 0.30 um inside its trunk.
     - serious
     - Take each wire's width as drawn: TAPER wires at the layer's default
       width. Add a bad input with a TAPER wire over its limit.
     - Adopted: a TAPER wire takes its layer's own width (judge, R29).
       The first run finds the top's trunk drivers' tapered met1 and
       met2 wires over their limits. Small case
       nets_clock_rule_stripped.
   * - E2
     - Coupling is counted as capacitance to ground. A neighbour that
       switches the other way makes the driver move 2 Cc V, so the charge
       grows by the coupling share: 42% of a net's capacitance at the median
       in the top, 53% for nets above 50 fF, 81% on net2776. A net that the
       plan puts at 60% of its limit can be at 90% to 110%.
     - serious
     - Count coupling twice, Q = (Cg + 2 Cc) V, on every segment and via.
     - Adopted: coupling counted twice (specification, section 19.3).
       Run R29 with it: 22 lane and 178 top segments over.
   * - E3
     - The charge comes from the fast-corner parasitics, extracted with the
       minimum-capacitance rules. The maximum rules give 20% more in the top
       (217.4 against 180.7 pF), 24% more in a lane and up to 32% on one net
       (clk_core_tap5_branch_net).
     - moderate
     - Take C from the slow-corner (maximum) parasitics with V = 1.95 V and
       the fast-corner slew, which together bound the current.
     - Adopted: the charge comes from the slow corner's maximum-
       capacitance SPEF, with the fast corner's slew and 1.95 V (R29).
   * - E4
     - Grid wires are judged on the DC average only, although rails at
       large clock drivers carry short pulses. Each rising edge of
       clk_core_spine_1 (clkbuf_16, 0.271 pF, 37 ps) draws 0.53 pC from its
       met1 rail: 53 uA on average, 6% of the 0.91 mA limit of a 0.48 um
       rail at 100 C, but up to 1.0 mA RMS, half of its 2.0 mA RMS limit.
       Trunk buffers that switch on the same edge stand together
       (clk_core_tap14_branch and tap15_branch 9.2 um apart in one row,
       channel_2, tap10, tap16 and tap18 within 25 um) and add on shared
       rail segments.
     - moderate
     - Also judge rails and via stacks at drivers above a stated charge per
       edge against the RMS figure, with each edge's charge as a pulse of
       the output slew and same-edge pulses added.
     - Not adopted in the check: grid RMS is listed as not checked
       (specification, section 19.1; integration notes, section 13),
       with this estimate of half the limit.
   * - E5
     - The factor of 0.68 assumes n = 2. The plan gives 0.463 for n = 1,
       and n near 1 is usual where failure is void growth, as at via
       bottoms. A via at 60% of the kit's figure passes at 88% of the plan's
       limit and is at 130% of the n = 1 limit, and nothing fails on the
       share of the kit's figure. 100 C is a timing corner, and no document
       states it as the maximum junction temperature.
     - moderate
     - Judge vias at 0.463, and wires too unless n is given with a reason.
       State 100 C in the integration notes as the assumed maximum
       junction temperature, for the chip to confirm.
     - Adopted for vias (n = 1, 0.463); wires keep n = 2 as a stated
       assumption, and the report gives each share of the kit's
       figure. 100 C is stated as the assumed highest junction
       temperature in the integration notes.
   * - E6
     - A margin m keeps the limit at m^2 times the rate only for wires
       (RMS). Vias are judged on Q N, linear in N, so a via at 60% is over
       above 1.7 transitions a cycle, not 2.8. The activity comes from a
       zero-delay simulation (no data pin of either level above 10^8 a
       second), so glitches in the edge units' product trees are nowhere.
     - moderate
     - Correct the statement. Judge data-net vias in product and adder
       trees at 2 x 10^8, or require a via margin of 2 there.
     - Adopted: statement corrected, and data-net vias are judged at 2
       x 10^8 (R29: worst signal via 90.9% at the top).
   * - E7
     - The bad input with the most loaded met5 strap narrowed may not fail.
       At about 65 mA a net fed at 54 points, a strap carries 1 to 2 mA
       against 11.1 mA at 1.6 um, so it must be narrowed to 0.3 um or less,
       which raises its resistance from 44 to 240 ohm or more. The solve
       then moves its current through the met4 straps to the straps 60 um
       away, and the narrowed strap can pass.
     - moderate
     - Size the narrowing from a solve of the narrowed layout and require
       that the reason names that strap. Add a bad input that raises one
       instance's current in the current file.
     - Adopted: the strap is narrowed to 0.20 um over its last 58 um
       to the feed, in series with it, and the bad input must name a
       met5 0.20 um wire over its limit; it does (134%, R29).
   * - E8
     - The driver-pin slew is taken as the pulse base, but on the trunk
       nets resistive shielding keeps it at 21 to 37 ps while the far
       charge flows longer. clk_core_spine_1_net then gives 1.42 mA RMS in
       its driver's wires, 122% of the 1.16 mA allowed at 0.28 um, so
       release 1.6 will likely fail and the fix will step the revision.
     - minor
     - Settle the pulse model before the first run (current from the net's
       RC network, or the triangle as a stated bound).
     - The triangle stays as a stated bound (section 19.3). R29
       confirms that release 1.6 fails and that the fix changes masks.
   * - E9
     - A macro's current is spread evenly over its pin nodes. Each SRAM is
       joined by 12 single-cut via4 on vccd1 (six on each met4 ring bar),
       0.42 mA a cut against 1.69 mA at 100 C, but the real split follows
       the macro's own grid, which the solve does not see. The via4 cuts on
       lane pins are also judged with an even spread, not with the feed
       currents of the lane's own solve.
     - minor
     - Judge each SRAM via4 with the macro's whole current on one bar's six
       cuts (0.83 mA, 49%), and each via4 on a lane pin with the lane
       solve's current at that point.
     - Lane pins: adopted, each feed's current from the lane's solve
       is judged against the top's via4 there (13.9%, R29). SRAM bars:
       not run; the review's estimate of 49% with a whole macro on one
       bar is listed.
   * - E10
     - Port and macro loads are not bounded. The SRAMs have a typical model
       only, so the slews of their outputs are typical (1.8 V, 25 C) and
       understate the current. A lane's outputs are judged with the
       constraints' 0.010 pF, while _00036_ (u_lane2 hit_bin[1]) has
       0.0102 pF of wire in the top with the maximum rules, plus its pin.
     - minor
     - Judge SRAM-driven nets at the typical slew scaled by a library
       buffer's fast-to-typical ratio, marked as estimates. Load each lane
       output with the top's largest load over the four placements.
     - Lane outputs: adopted, loaded with the top's largest load (17
       ports). SRAM slews: not adopted, listed as typical in section
       19.3.
   * - E11
     - The typed limits are compared with the kit's file only where the kit
       is installed. Elsewhere the comparison is skipped and the check
       passes.
     - minor
     - Fail when the kit's file cannot be read.
     - The make target always compares and fails on a missing or
       unreadable file (small cases kit_pass, kit_differs,
       kit_missing_figure); section 19.1 corrected.
   * - E12
     - The grid is solved with both ends of every met5 strap fed, while the
       integration notes (section 3) allow a chip that reaches one end only,
       which doubles the strap current near that end.
     - minor
     - Also solve with the west ends only and the east ends only, and hand
       over the larger current of each strap.
     - Not run in the check; the integration notes say that a chip
       feeding one end must run the grid check again, as for the IR
       drop.

The answers in the last column were written after the first run of the
check on release 1.6's layouts (R29), which took in every adopted fix.
