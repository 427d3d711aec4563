..
   ==========================================================================
   r13_registered_ready.rst : lane ready registered in the top, sign-off
   ==========================================================================

==========================================
R13 Lane ready registered in the top
==========================================

The lane port budget check of R10 to R12 failed at one pin in all four
placements: seg_ready's output maximum was 8.26 to 8.63 ns against the 6.5 ns
budget, because the top used the pin combinationally in the dispatcher's
lane choice, its in_ready and the segment former's stall. The RTL freeze was
lifted for this one change (commit e43f607). Each lane's seg_ready now drives
one flop, placed just below the pin, and the dispatcher selects lanes from
registered state (specification, section 6.2). The change was reviewed
before the RTL changed (design review, section 2). The lane's RTL and layout
did not change.

1 Placement and the choice logic
================================

The first routed top met every lane budget, but seg_valid reached u_lane1 at
5.95 ns against its 6.0 ns input budget (design review, D1). The choice had
been synthesized from a loop over a two-bit last-lane count into ten stages,
and the hold delay cell on the pin added 1.3 ns. Written as one and-or level
for each lane from a one-hot turn register, it gave the figures in the
following table (parasitics and slack checks of the sign-off command, then
``make check-budgets``).

===================================  ==============  ==============
Figure                               Loop choice     One-level choice
===================================  ==============  ==============
seg_valid in max, worst lane (ns)    5.950           5.162
Budget figures met                   56 of 56        56 of 56
Top setup, func, ss (ns)             +1.414          +1.318
Top hold, func, ff (ns)              +0.093          +0.091
===================================  ==============  ==============

The placer also moved the former's queue into the spine beside the segment
register. The floorplan check found 24 of its flops outside the former's
areas (86.9% inside), and its table now lists the queue as a unit of the
spine.

2 Sign-off
==========

The first whole top run failed the slew limit at three pins (0.511 ns
against 0.5 ns at ss), on a net of a hold buffer that the ECO stage had
added and judged on an estimate. The stage now extracts the routes of its
own changes and repairs slew and load once more (five pins on the top).
The lane's ECO changes nothing, and its final DEF, GDS and netlist came out
byte for byte as before.

Whole runs with --record then gave SIGNOFF PASS: mte_lane at commit 54a4f2d
(29 checks), and mte_top at commit 983307b (31 checks, the planted faults
included). runs/signoff.csv holds their figures. The main figures are given
in the following table, against R12 (ns unless said).

==============================  ==============  ==============  ==============
Figure                          mte_lane        mte_top, R12    mte_top, R13
==============================  ==============  ==============  ==============
Setup slack, func, ss           +0.515          +1.009          +1.318
Hold slack, func, ff            +0.115          +0.035          +0.091
Setup slack, shift, ss          +21.418         +20.147         +19.877
Clock skew (own registers)      0.127           0.506           0.291
Power, workload (mW)            14.93           134.29          134.48
Static IR drop, stated feed     0.012%          0.661%          0.662%
Synthesized cells               18,076          8,507           8,646
Mutants, all / control          93.3% / 90%     96.7% / 90%     96.7% / 90%
Lines / branches covered        100% / 100%     99.4% / 98.7%   99.4% / 98.7%
==============================  ==============  ==============  ==============

The top's worst setup path is now the margin controller's vertex scaling
(nine full adders from the mask store to offset_y), and its worst hold path
is still at the AXI inputs (+0.091 ns from axi_bready).

3 Own checks
============

``make supply-feeds checks checks-bad supply-feeds-bad`` passed, and each
check rejected its bad input. Flat timing gave +0.514 ns of setup at ss (a
lane path) and +0.091 ns of hold at ff. Clock insertion was 5.04 ns and skew
0.30 ns at ss. The nine top scan chains are now 1,150 flops each. The lane
budget check met all 56 figures, with no pending row. runs/lane_budgets.txt,
runs/flat_timing.txt, runs/flat_paths.txt and runs/worst_paths.txt are
generated from these runs. ``make handoff`` built and read back every view,
found one antenna entry of each kind on every abstract pin, and found the
lane abstract handed off equal to the file that the top read. ``make
handoff-bad`` stopped on all three bad inputs.

4 Bench
=======

The design's own bench now checks the fixed paths at the SRAM macros' pins
in every run and prints writeback_cycles 1, segment_and_hit_read_cycles 7
and segment_and_hit_path_cycles 9. With it alone, the top's mutants were 29
of 30 and 18 of 20 in control, and the lane's 28 of 30 and 17 of 20 (the
release bars' condition). The whole runs, which add the second bench,
drew 96.7% and 93.3%. Gate simulation passed at both levels.

With the design's own bench alone, the survivors are the following. None
can be reached at the ports within the specification.

* Top: bit 4 of ``load_beats - 1`` stuck at 1 in the margin controller, and
  in the lane the inverted bit 3 of ``vertex_count`` in slot 15's end test.
  Each level ends a polygon at vertex NV - 1 by itself, so each hides the
  other's mutant.
* Top: the former's queue write enable stuck at 1. It writes only the tail
  slot, and a probe outside the project saw the queue hold two samples at
  most in every run, so its third slot is unused with the registered ready.
* Top: ``stop_sent`` set as the replay ends. The state that reads it is left
  in the same cycle, and it is cleared before every replay; the proof did
  not finish in its time.
* Lane: the lost resets of ``edge_step`` and ``region_update``, which clear
  themselves within 15 cycles and 1 cycle of a 16-cycle reset.
* Lane: ``slot_used[6]`` stuck at 1 in ``short_sequence``. It lowers
  seg_ready for one cycle after a capture at N of 2 or less, when the
  dispatcher always finds another free lane first; the second bench's
  lane-port checker catches it.
* Lane: slot 12's clock gate enabled without a vertex beat, which reloads
  only the value that the slot already holds.

5 Not covered
=============

The split of the 9 edges into 4 and 5 needs the lane ports, so only the
second bench measures it, and that bench does not count at a release. The
dispatcher's drop at a stop and its drain term are not caught by any run
(design review, D2 and D4).

Sign-off's rtl check passes the lane with a note that this record did not
give: it is not a full proof. In R14, on the same lane layout (its report of
this run was not kept), it proved 1,609 of the 2,091 registers' next
states, and 482 of 6,288 compare points (the edge units' left1 and other
cross-product bits) rest on 64 random runs of 20,000 cycles, with no
difference. The top's rtl and equiv checks were full proofs with the scan
inputs held at 0 and the scan outputs left out.
