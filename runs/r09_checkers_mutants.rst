..
   ==========================================================================
   r09_checkers_mutants.rst : port checkers, fixed latencies and mutants
   ==========================================================================

============================================
R09 Port checkers, fixed latencies, mutants
============================================

The runs below were made on the working tree on 698dc29. The testbench gained
checkers at the two kinds of module that the RTL and the netlists share: the
SRAM macro (sky130_sram_2kbyte_1rw1r_32x512_8) and the lane (mte_lane, all four
instances). The assertions of the segment former and the hit merge that were
removed in 67af576 return as checkers of those two modules. Every checker is
off until it has seen the synchronized reset low at a clock edge, so a random
start state before reset can no longer fire them. The checkers share one
package (tb/mte_check_pkg.sv), which matches a buffer read, a lane's capture
and result, and a counter write by their times, and the bench prints the
three figures of the fixed-latency table.

1 Where the checkers run
========================

The sign-off command's design check refuses any bind statement in the bench
of design.json, so with the bind file in that bench the design check failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 4 places where the bench reaches inside the design:
           tb/mte_binds.sv:9 bind sky130_sram_2kbyte_1rw1r_32x512_8,
           tb/mte_binds.sv:19 bind mte_lane, tb/mte_binds.sv:36 bind
           mte_segment_former, tb/mte_binds.sv:52 bind mte_hit_merge

The bench of design.json therefore holds the package only, prints "latencies
not measured", and gives no latency figure to the sign-off command. The
checkers run as an extra bench (the same twelve runs with the checker files
and tb/mte_binds.sv added), which both sign-off configurations list. An extra
bench counts for coverage and mutants only, and gate simulation does not run
it.

A bind to a module that a build does not contain is accepted: Verilator
passes over it without a message, and the four-state simulator warns and
goes on. In gate runs the former and hit merge checkers
are therefore left out, and the lane and macro checkers stay.

2 Checks
========

The checks are listed in the following table. Edges are rising edges of
clk_core. The segment path is measured from each pass's first buffer read
(word 0), which meets idle lanes and an empty former, and the hit path and
write-back on every increment.

======================  ===================  ============================================================
Check                   Place                Rule
======================  ===================  ============================================================
segment_latency         macro, lane          buffer read latched to lane input register, at most 4 edges
segment_arrival         macro                a segment reaches a lane within 8 edges of that read
hit_latency             lane, macro          lane output register to counter write latched, at most 5
hit_order               lane, macro          each bank writes the bins of the results in their order
hit_arrival             lane, macro          the write comes within 10 edges of the result
writeback               macro                read data register to the write, exactly 1 edge
write_read              macro                each increment write follows a port-1 read of its bin
segment_protocol        lane ports           seg_valid only after seg_ready, never two cycles running
ready_shape             lane ports           seg_ready rises exactly 2 edges before the next segment can
                                             be taken (edge a + max(N, 2) after a capture at edge a)
result_single           lane ports           no result without a segment in the lane
result_latency          lane ports           the result leaves N + 4 edges after the input register
result_fields           lane ports           hit_bin and hit_count equal seg_bin and seg_count
result_missing          lane ports           no segment without its result
vertex_idle             lane ports           no vertex beat while a segment is in the lane
store_to_free_buffer    segment former       as removed in 67af576
no_read_while_writing   segment former       as removed in 67af576
release_of_closed       segment former       as removed in 67af576
queue_room              segment former       as removed in 67af576
one_result              hit merge            as removed in 67af576
no_hit_in_clear         hit merge            as removed in 67af576
read_bank_known         hit merge            as removed in 67af576
======================  ===================  ============================================================

The lane checker takes E from the vertex beats (NV less the vertices of a
fourth or later polygon) and EDGE_UNITS as 3, since the netlist has no
parameter to read.

3 Results
=========

All twelve runs pass on the RTL with the checkers, and every run measures the
same figures, which are given in the following table.

==========================  =====  ======  ====================================
Figure                      Limit  Seen    Workload run
==========================  =====  ======  ====================================
segment_latency_cycles      4      4       40 passes
hit_latency_cycles          5      5       20 counter writes
writeback_cycles            1      1       20 counter writes
==========================  =====  ======  ====================================

The checkers also ran on the synthesized flat top (Verilator, random start
state, runs workload, reset_core and edges with two seeds each), where all
four lane and five macro checkers were bound and every run passed, and in
the four-state simulator on the RTL (run workload). The twelve runs took 31.5 s
with the checkers against 27.2 s without them, on one machine with the same
build options.

Each check was seen to fail once on a bad input: a copy of one RTL file, edited
and built outside rtl/, with the run named. tests/cases/checkers/bad_rtl.py
makes the copies, builds and runs them, and reports each checker caught or
missed. The bad inputs are given in the
following table.

======================  ==============================================================  ==========
Check                   Bad input                                                       Run
======================  ==============================================================  ==========
segment_latency         lane_valid one register later in mte_top (5 edges)              workload
segment_arrival         dispatcher in_ready held low                                    workload
hit_latency             lane results one register later in mte_top (6 edges)            geometry
hit_order               hit merge writes bin XOR 1                                      geometry
hit_arrival             hit merge writes only in a clear                                geometry
writeback               port-1 read one edge earlier in the hit merge (2 edges)         geometry
write_read              no port-1 read for a hit                                        geometry
segment_protocol        dispatcher ignores seg_ready                                    workload
ready_shape             lane clears seg_ready at a capture for E of 6 or less           edges
result_single           lane repeats hit_valid one cycle later                          geometry
result_latency          lane hit_valid one register later                               geometry
result_fields           lane hit_bin XOR 1                                              geometry
result_missing          lane drops results of odd bins                                  geometry
vertex_idle             vtx_valid also raised at every dispatch                         geometry
store_to_free_buffer    smp_ready ignores closed buffers                                workload
no_read_while_writing   former writes into the oldest buffer                            workload
release_of_closed       margin controller holds rec_release                             workload
queue_room              four replaced by seven segments in flight                       workload
one_result              dispatcher selects two lanes                                    geometry
no_hit_in_clear         a hit starts a clear in the hit merge                           geometry
read_bank_known         register block sends bank 3                                     counters
======================  ==============================================================  ==========

4 Mutants
=========

Both levels ran design, bench, coverage and mutants with the extra bench. The
kill rates are given in the following table, first for the bench of
design.json alone and then with the extra bench.

=========  ==========================  ==========================
Level      Bench alone, all / control  With checkers, all / control
=========  ==========================  ==========================
mte_lane   28/30, 17/20 (93.3%, 85%)   28/30, 18/20 (93.3%, 90%)
mte_top    29/30, 18/20 (96.7%, 90%)   29/30, 18/20 (96.7%, 90%)
=========  ==========================  ==========================

The lane's short-sequence mutant (slot_used[6] stuck at 1, so short_sequence
stays 0) is caught by ready_shape: for E of 6 or less seg_ready falls for one
cycle after a capture, which the dispatcher's rotation over four lanes never
shows at the top. The lane's other survivors are those of R06:

* vertex_count[3] inverted in the polygon end at vertex NV - 1: the controller
  always sends LAST on that vertex, so the rule never decides alone.
* The resets of the edge step and of the region update lost: both clear
  within 15 cycles and 1 cycle, inside the 16-cycle minimum reset.
* A vertex slot's clock gate held open: the only beats that carry its index
  after the load carry the same vertex again.

The top's mutant build flattens mte_top with its lanes, former and hit merge,
and keeps only the macros, so there the extra bench binds the five macro
checkers and no lane checker ("0 lane, 2 buffer and 3 bank checkers bound"),
and measures nothing. Its rates are those of the bench alone, and its
survivors are those of R06:

* The polygon end at vertex NV - 1 in the margin controller (bit 4 of
  load_beats - 1 stuck at 1), masked by LAST on that vertex as in the lane.
* The dispatcher's pick with lane_free[candidate] inverted: it changes the
  choice only when the last-chosen lane is the only free one, which four
  lanes loaded with one mask never reach.
* The former's queue write with push stuck at 1: it rewrites only an empty
  queue slot.

5 Not checked
=============

Gate simulation was not run, because the routed netlists in build/ are older
than the current synthesized netlist and the flow scripts. The latency figures
reach the sign-off command only once the checkers are in the bench that it
reads, and until then they come from these runs.
