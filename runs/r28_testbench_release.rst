..
   ==========================================================================
   r28_testbench_release.rst : release 1.6.1, testbench and sign-off
   ==========================================================================

=================================================
R28 Release 1.6.1: the testbench of release 1.6
=================================================

Release 1.6.1 changes the testbench, its checks and the planted faults, and
nothing that the layouts are built from (specification, section 18). With
the changed testbench, ``make signoff SIGNOFF_FLAGS=--record`` ran at commit
22608e4 on release 1.6's layouts in build/, on 8 threads in 32 min 32 s. Both
levels gave SIGNOFF PASS with nothing in the pending list, and the recorded
figures came out equal to R26's, so runs/signoff.csv did not change. Every
own check passed and rejected its bad inputs. The excerpt is
runs/r28_signoff.txt.

1 Testbench changes
===================

The testbench's diff against release 1.6's tb/ (commit 5e0e1e1) is given
file by file in the following table. No check was removed or relaxed, no
run was dropped and no tolerance was widened. tb/models/ is unchanged.

=======================  ================================================  ==================================================
File                     Change                                            Reason
=======================  ================================================  ==================================================
mte_model_pkg.sv         ID_VALUE 0x4D544502 becomes 0x4D544503, a         revision 0x03 of release 1.6 (specification,
                         constant typed from the revision rule             sections 15.6 and 18.1)
mte_model_pkg.sv         a search pass whose first hit has 32 or more      mutant 108 of the top (the controller never sends
                         segments after it is left out of the bounds of    the stop) survived, since the bounds allowed every
                         PERF_SEGMENTS and PERF_CYCLES (STOP_WINDOW)       pass to count; the workload's PERF_SEGMENTS bound
                                                                           is now exact (33,748)
mte_bench_pkg.sv         the registers run's second ID check reads         it held release 1.5's 0x4D544502 as a literal
                         ID_VALUE ("ID, revision 0x03")
mte_bench_pkg.sv         each run ends with the lane checks' end-of-run    a lost event in a run's last cycles
                         check
mte_check_pkg.sv         core_edge runs the segment and write overdue      design review, R6: the macro's clock is gated
                         timers; end_of_run fails a result or segment      since release 1.6
                         still waiting; its times print in ns
mte_sram_checker.sv      the overdue timers no longer run at the macro's   the same
                         clock edge; the port events stay
mte_tb.sv                core_edge at every rising edge of clk_core        the same
=======================  ================================================  ==================================================

2 Latency timers
================

The checkers' bench ran all twelve tests on the RTL and on the top's
synthesized and final netlists (``make check-timers``, 36 runs), and every
run passed with four lane checkers and five macro reporters bound. Each
planted fault of the timers failed its run through the timer's message,
with the times and the comparison with release 1.6's timers given in the
*mulgara-mte design review*, section 8. With the per-edge timers taken out
of a copy of the bench top, the end-of-run check failed the lost writes of
dropped_record_end_writes ("hit path: bank 2 not written by the end of the
run for the result of bin 511 at 74025.0 ns"). These are the bad inputs of
``make check-timers-bad``.

3 Function checks
=================

The function checks of both levels are given in the following table. The
rates are those of the design's own bench, which binds at a release.

=====================  ==============================  ==============================
Check                  mte_lane (through the top)      mte_top
=====================  ==============================  ==============================
bench                  12 of 12 runs pass              12 of 12 runs pass
coverage, lines        100.0%                          99.4%
coverage, branches     100.0%                          98.6%
mutants, all           28 of 30 (93.3%)                28 of 30 (93.3%)
mutants, control       16 of 20 (80.0%)                19 of 20 (95.0%)
gate simulation        24 of 24                        24 of 24
planted faults         3 of 3 caught                   23 of 23 caught
=====================  ==============================  ==============================

The twelve runs of the bench took 23.4 s in sequence (the sign-off build's
run commands, repeated one after another). All 23 of the top's faults were
judged: the seven that the old ID had stopped, the two SRAM-clock faults,
revision_0x02 ("ID = 0x4d544502 (expected 0x4d544503)" in the registers
run), the two timer faults through ``make check-timers-run``, and the rest
as before.

The surviving mutants were read against the RTL, and none can be seen at
the top's ports under stimulus that the specification allows. The reasons
are given in the following table.

=======  ========  ===============================================================================
Level    Mutant    Why no run through the top can see it
=======  ========  ===============================================================================
top      1         bit 4 of load_beats - 1 stuck at 1 makes polygon_end follow mask_last alone,
                   which changes only LAST of vertex NV - 1; a lane reads that bit only in
                   unused slots and in a term that NV already decides
top      10        slot 15's gate inverted in lane 0 loads vertex 15 a cycle late, from input
                   registers that change only with vtx_valid, long before the first segment
top      104       the former's queue write without a push lands on an empty tail slot; the
                   formal queue proof (queue_taken) covers it
lane     17        vertex_count bit 3 inverted in slot 15's compare differs only for NV = 24,
                   which the register refuses, or for NV = 16 without LAST on vertex 15, which
                   the controller never sends
lane     22        edge_step without its reset wraps to 0 within 15 edges, inside the 16-cycle
                   minimum reset, and no segment arrives in the 512 cycles of the clear
lane     96        short_sequence held at 0 drops seg_ready for one cycle after a capture for
                   E of 6 or less; the dispatcher's rotation over four lanes never meets it
                   (the checkers' bench catches it by ready_shape)
lane     100, 107  vtx_valid_reg or region_update held at 1 in reset reloads stale slots; every
                   pass loads every vertex in use and the tables before its first segment
lane     105      slot 12 loads while the index holds 12 without valid, which writes the same
                   vertex again, since index and data load together
=======  ========  ===============================================================================

4 Release run
=============

Release 1.6.1 is commit f4eb3cc (f4eb3ccad35f20fc96579caface5e72918e3f3fb).
A clean clone of it without tags, beside the project's lock so that the
lock check compared its limits, ran ``make signoff SIGNOFF_FLAGS=--release``
on 8 threads in 23 min 42 s. Both levels were built from the RTL and gave
SIGNOFF PASS under the release bars, and both records matched R28's (18 of
18 and 19 of 19 figures).

=========  ==========================================================
Level      Verdict under the release bars
=========  ==========================================================
mte_lane   SIGNOFF PASS: 30 passed; not applicable: frozen, macros,
           rebuilt, levels
mte_top    SIGNOFF PASS: 32 passed; not applicable: frozen, rebuilt
=========  ==========================================================

The own checks passed on the same clone and rejected their bad inputs,
among them 36 of 36 runs of the checkers' bench. ``make manifest`` wrote
runs/release_manifest.txt again with no difference, so the six final files
equal release 1.6's manifest. ``make handoff handoff-bad`` read all twelve
(level, mode, corner) views back with PASS (the top's hold +0.111 ns at
ff_n40C_1v95 from its own views) and stopped its bad inputs, in 47 s. The
excerpt is runs/r28_release_signoff.txt.

On a fresh clone of commit 76da425, the release table with release 1.6.1's
row, without tags, ``make rebuild`` gave the results in the following
table.

=======  ===============================================  ========
Release  Result                                           Time
=======  ===============================================  ========
1.6.1    six files byte for byte equal to its manifest    2 min 24 s
1.6      six files byte for byte equal to its manifest    2 min 13 s
1.5      six files equal to its manifest, on release      9 min 10 s
         1.4 rebuilt as its base
1.4      six files byte for byte equal to its manifest    1 min 41 s
=======  ===============================================  ========

``.ci/run`` on a fresh clone of commit 70444b6 with an empty HOME passed 15
of 15 checks in 12 min 7 s. The function stage now runs the mutants of both
levels to the end, which took 9 min 7 s of it.

5 Not checked
=============

The stop of a search pass is bounded in the model, not followed cycle by
cycle, so a pass whose first hit comes within 32 segments of its end still
gives PERF_SEGMENTS a range. The PERF_CYCLES bound is taken from the
design's own PERF_SEGMENTS. The lane checks run only in
the checkers' bench, which does not bind at a release, so the lanes' own
timing is judged at the top by the design's bench at the macros' pins. The
checkers' bench was run on both netlists without cell delays, as sign-off's
gate simulation is.
