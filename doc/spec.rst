..
   ==========================================================================
   spec.rst : mulgara-mte block specification
   ==========================================================================

=======================================
mulgara-mte mask-margin hit-test engine
=======================================

1 Design
========

mulgara-mte tests acquisition records of a serial-data oscilloscope against
an eye mask and finds the margin by which each record clears it. Records
arrive from the interpolator on a valid/ready stream and are stored in one of
two segment buffers. Every pair of consecutive samples forms a line segment in
screen coordinates, and four identical lanes test each segment against a mask
of up to three polygons. Hits are counted per mask region and time bin in
three counter memories. A margin controller then searches for the largest mask
scale at which the record has no hit, replaying the stored record once per
trial scale. An AXI4-Lite slave loads the mask, controls the engine and reads
the counters.

The block is built in sky130 with the sky130_fd_sc_hd cells and five
sky130_sram_2kbyte_1rw1r_32x512_8 macros, for a 100 MHz core clock. It has two
levels. The lane, ``mte_lane``, is hardened once and placed four times
(``u_lane0`` to ``u_lane3``). The top, ``mte_top``, holds the other units, the
five macros and the four lanes.

The size of each level is given in the following table. The estimate is the
plan's, the ceiling is twice the estimate because synthesis settings alone
move a count by half, and the count is that of the netlist synthesized for
10.0 ns (R18). The top logic came out at 9,219 cells against the estimate of
12,000 with nothing cut, so synthesis corrected the estimate.

==========  ==============  =============  ==============
Level       Estimate        Ceiling        Synthesized
==========  ==============  =============  ==============
mte_lane    17,000 cells    34,000 cells   18,921 cells
mte_top     12,000 cells    24,000 cells   9,219 cells
==========  ==============  =============  ==============

2 Units
=======

The units are listed in the following table. Kit cells and macros are
instantiated only inside the wrappers.

====================  ===============================  =======  ==========  ===============================================
Unit                  Module                           Level    Clock       Function
====================  ===============================  =======  ==========  ===============================================
Segment former        mte_segment_former               top      clk_core    stores stream words, replays them as segments
Segment buffers       mte_sram_512x32 (u_sbuf0/1)      top      clk_core    ping-pong record store, port 0 only
Dispatcher            mte_dispatcher                   top      clk_core    issues each segment to a free lane
Lanes                 mte_lane (u_lane0 to 3)          lane     clk_core    test each segment against every mask edge
Hit merge             mte_hit_merge                    top      clk_core    increments, clears and reads the counters
Counter banks         mte_sram_512x32 (u_cnt0 to 2)    top      clk_core    one bank per region, 512 bins of 32 bits
Margin controller     mte_margin_ctrl                  top      clk_core    passes, scale search, vertex scaling
Register block        mte_regs                         top      clk_core    control, status, mask store, interrupt
AXI slave             mte_axi_slave                    top      clk_axi     AXI4-Lite protocol and handshake to clk_core
SRAM wrapper          mte_sram_512x32                  top      --          the SRAM macro
Clock gate            mte_clock_gate                   both     --          sky130_fd_sc_hd__sdlclkp clock gate
Reset synchronizer    mte_reset_sync                   top      --          two flops and the scan_mode bypass
====================  ===============================  =======  ==========  ===============================================

3 Records
=========

3.1 Stream words
----------------

Each transfer on the sample stream (``smp_valid`` and ``smp_ready`` high at a
rising edge of clk_core) carries one 32-bit word. The word layout is given in
the following table.

=======  =========  ==========================================
Bits     Name       Meaning
=======  =========  ==========================================
9:0      SAMPLE0    first sample in time (unsigned)
19:10    SAMPLE1    second sample
29:20    SAMPLE2    third sample
30       FIRST      first word of a record
31       LAST       last word of a record
=======  =========  ==========================================

``smp_valid`` may fall in any cycle, with or without a transfer.
``smp_offset`` holds the record's trigger offset and is sampled with the word
that carries FIRST. A word may carry FIRST and LAST together, which makes a
record of one word.

3.2 Framing
-----------

A record holds 1 to 512 words, so 3 to 1,536 samples. The former stores words
into the fill buffer and applies these rules:

* A word outside a record is dropped and counted in ERRORS.ORPHAN. Words
  stay outside a record until the next word with FIRST.
* A word with FIRST inside an open record discards the open record and starts
  a new one with this word. The event is counted in ERRORS.RESTART.
* A record that reaches 512 words without LAST is closed after its 512th word
  and counted in ERRORS.OVERFLOW. The words that follow are outside a record
  (and counted in ERRORS.ORPHAN) until the next FIRST.
* After a core reset, and after the engine is enabled, the former is outside
  a record, so the tail of a record cut by a reset is never stored.

Every error count saturates at 255 and sets IRQ_STATUS.ERROR. A record
closed at 512 words also sets IRQ_STATUS.OVERFLOW (from release 1.5,
section 16). A closed record holds its buffer until the margin controller
has finished its eight passes.

3.3 Buffers and ready
---------------------

Each buffer holds one record. The former fills one buffer while the other is
replayed, and fills the second only when it is free. ``smp_ready`` is high
when all of these hold: the core domain is out of reset, no counter clear is
pending or running, CTRL.ENABLE is 1, and the fill buffer is free or holds the
open record. ``smp_ready`` is registered, and a word is accepted only in a
cycle with ``smp_ready`` high. ``smp_ready`` falls one cycle after ENABLE
falls and two cycles after a clear is requested. A word accepted in the cycle
after ENABLE falls belongs to the open record and is discarded with it; with
no record open it is discarded without an error count (an orphan is not
counted, and a FIRST starts no record). Words accepted in the first two
cycles of a clear are stored normally, since no pass starts before the clear
ends.

4 Segments
==========

The screen coordinate of sample i of a record (i = 0 to 3n - 1 for n words) is
x = offset + i and y = the sample value. Segment i joins samples i and i + 1,
also across word boundaries, so a record of n words gives 3n - 1 segments.
Segment i has x0 = offset + i, x1 = x0 + 1, y0 = sample i and y1 = sample
i + 1. A segment with x1 above 4095 is off screen and is not issued. Its time
bin is x0 / 8 (bits 11:3 of x0), which gives 512 bins. A record therefore
issues min(3n - 1, 4095 - offset) segments, in increasing order of x0, in
every pass.

5 Hit test
==========

5.1 Mask
--------

The mask holds 16 vertices V[0] to V[15] and three region centres C[0] to
C[2]. MASK_SIZE.VERTICES (NV, 0 to 16) gives the number of vertices in use.
Vertex coordinates are signed (x 14 bits, y 12 bits), so a mask may reach
beyond the screen. The vertices in use form up to three polygons. A polygon is
a run of consecutive vertices that ends at a vertex with LAST set, or at vertex
NV - 1. Polygon k (k = 0, 1, 2, in vertex order) is region k. Vertices of a
fourth or later polygon are ignored.

A polygon of m vertices has m edges: edge j joins its vertex j to vertex j + 1,
and its last vertex to its first. The number of edges E is NV less the
vertices of ignored polygons. The hit test below needs neither convexity nor a
particular winding order, so a polygon that scaling has made non-convex is
still tested correctly.

5.2 Orientation
---------------

For points A, B and P,

    orient(A, B, P) = (B.x - A.x) * (P.y - A.y) - (B.y - A.y) * (P.x - A.x)

is exact (28-bit signed at the sizes above). For a segment P0-P1 and an edge
Q0-Q1, four products are formed:

    d1 = orient(Q0, Q1, P0)    d2 = orient(Q0, Q1, P1)
    d3 = orient(P0, P1, Q0)    d4 = orient(P0, P1, Q1)

5.3 Rules
---------

A segment hits region k when any one of these holds:

1. **Crossing.** For some edge of region k, d1 and d2 are of opposite sign or
   one is zero, d3 and d4 are of opposite sign or one is zero, and the four
   are not all zero. When all four are zero the segment lies on the edge's
   line, and the crossing rule reports nothing.
2. **Endpoint on an edge.** For some edge of region k and an endpoint P of the
   segment, orient(Q0, Q1, P) = 0 and P lies within the bounding box of the
   edge, limits included.
3. **Endpoint inside.** For an endpoint P, the number of edges of region k for
   which the ray from P towards increasing x crosses the edge is odd. The ray
   crosses edge Q0-Q1 when exactly one of Q0.y and Q1.y is greater than P.y,
   and orient(Q0, Q1, P) is positive where Q1.y > Q0.y, or negative where
   Q1.y < Q0.y.

Because x1 = x0 + 1 and every vertex is an integer point, a segment that lies
on an edge's line and overlaps the edge always has an endpoint on the edge,
which rule 2 reports. Rule 3 counts crossings by parity, so a point is tested
correctly against any simple polygon; it uses the signs of d1 and d2 that
rule 1 already needs, and two compares of y.

A region with no edges is never hit. The result of a segment is the set of
regions that it hits (three bits).

6 Lane
======

6.1 Vertex load
---------------

Before each pass the margin controller broadcasts the scaled mask to every
lane, one vertex a cycle, on ``vtx_valid``, ``vtx_index``, ``vtx_x``,
``vtx_y``, ``vtx_last`` and ``vtx_edges``. ``vtx_edges`` carries NV in every
beat. A lane stores each beat in its vertex registers. Every vertex in use is
sent once, in index order, with ``vtx_last`` also set on vertex NV - 1. A mask
with NV = 0 is sent as one beat for slot 0, so that every lane learns that it
has no edges. After a reset a lane has no edges until its first load. The
replay starts in the cycle after the last beat, and the first segment of the
pass reaches the lanes with ``seg_valid`` high six cycles after the last
beat. A lane needs four cycles at least. No vertex beat arrives while a
segment is in a lane or waits in the dispatcher.

6.2 Segments and ready
----------------------

A lane contains EDGE_UNITS edge units (a parameter of mte_lane, set to 3 from
the trial synthesis counts, and never overridden at instantiation). Each edge
unit takes one edge per cycle and forms the four products of that edge. A
segment therefore occupies a lane for N = max(1, ceil(E / EDGE_UNITS)) cycles.
With E = 16 and three units N = 6, so four lanes could take a segment every
1.5 cycles, and the former's one segment a cycle does not limit them.

``seg_valid`` is a one-cycle pulse for the lane that the dispatcher selects.
The segment fields are shared by all four lanes and come from the
dispatcher's segment register.
The lane's input register captures the segment at the end of the cycle in
which ``seg_valid`` is high.

``seg_ready`` is registered. ``seg_ready`` high in cycle c means that the lane
accepts a segment whose ``seg_valid`` is high in cycle c + 1, provided that the
dispatcher did not select this lane in cycle c. A lane that captured a segment
at rising edge a can capture the next one at edge a + N, and raises
``seg_ready`` in time for it, that is, two edges before it can take its next
segment. The dispatcher never selects one lane in two consecutive cycles.

The top registers each lane's ``seg_ready`` in one flop, placed just below
the lane's pin, which is the pin's only load. The dispatcher holds one
segment in its segment register and selects lane i in cycle c + 1 when that
register is full, lane i's registered ready is high (``seg_ready`` was high
in cycle c), and lane i was not selected in cycle c. Of the lanes that
qualify, the first after the lane last selected, in the order 0, 1, 2, 3,
is chosen. ``seg_valid`` is decoded from these registers, with one and-or
level for each lane. The segment register takes the former's next segment
in a cycle in which it is empty or sends its segment, so the dispatcher's
``in_ready`` also comes from registers alone. A lane receives its segments
in the same cycles as it did when the choice was made from ``seg_ready``
directly, and the rule above is unchanged.

Between its read data register and its segment register the former queues
at most two segments. A formal proof of the former and the dispatcher
(``make formal``, k-induction) shows that the queue never holds more under
any lane occupancy and any stop that this section and section 8 allow, with
the lanes modelled by the rule above for every N from 1 to 6. It also shows
that a full queue gives up its oldest segment in the same cycle, and that
samples leave the queue into the segment register unchanged and in the order
in which they entered. The proof fails when the dispatcher registers the
lanes' ready twice, and when a push is written into the head slot.

6.3 Results
-----------

Each segment gives exactly one result, on ``hit_valid`` for one cycle, with
``hit_region`` (bit k set when region k is hit), ``hit_bin`` and
``hit_count`` equal to the segment's ``seg_bin`` and ``seg_count``. A result
may have no region set. The latency from the input register to the output
register is N + 4 cycles. Lanes loaded with one mask therefore have one latency,
and results leave the four lanes in the order in which segments entered. At
most one result arrives at the top in each cycle. The lanes have no input
queue.

7 Counters
==========

7.1 Increment
-------------

A counter bank holds 512 bins of 32 bits for one region. In pass 0, every
result with region k set increments bin ``hit_bin`` of bank k by one. A count
saturates at 0xFFFFFFFF. Results of search passes update no counter.

Each bank uses both macro ports. Port 1 reads the bin, the read data is
registered at the next rising edge, and the incremented value is written on
port 0 one cycle later. A port-1 read that meets a port-0 write of the same bin
on one edge returns undefined data from the macro, so every port-1 read, for a
hit or for AXI, is corrected as its data is registered: when the bin equals the
bin in the increment stage, the increment stage's new value is taken, else when
it equals the bin of the write-back register, which holds the last written bin
and value, that value is taken, else the macro's data. Results on one bin one,
two or more cycles apart therefore all count.

7.2 Counter reads
-----------------

AXI reads of a counter use port 1 in a cycle without a hit read on that bank,
and are corrected in the same way, so a read returns every increment written
before its read edge. An increment that is between its read and its write when
an AXI read of the same bin takes place may be missing from the returned value;
the order of the two is free, and the increment is never lost.

7.3 Clear
---------

A clear writes one value into all 512 bins of the three banks in 512 cycles.
A clear of zeros runs after every core reset. A clear requested by
COMMAND.CLEAR writes CLEAR_VALUE (zero after reset), which also lets a
test preset counters near saturation. The value is taken when the clear is
requested, so a write of CLEAR_VALUE during a clear affects only the next one. A clear request is accepted only while
STATUS.IDLE is 1 and no clear is running; otherwise the write ends with SLVERR
and nothing changes. ``smp_ready`` is 0 from the third cycle of a clear until
the clear ends. While a clear is pending or running, no pass starts, and AXI
reads of counters end with SLVERR. A clear request and a record that closes
in the same cycle: the clear runs first, and the record's passes start when
it has ended.

8 Margin search
===============

8.1 Passes
----------

Each closed record gets eight passes, in the order in which records closed.
The trial scale s is 8 bits with 7 fraction bits (0 to 1.992). Pass 0 runs at
s = 0x80 (1.0) and is the only pass that updates the counters. It decides bit 7
of the result. Pass p (1 to 7) decides bit 7 - p: it runs at s = R | (1 << (7 -
p)), where R holds the bits already decided, and the bit is set when the pass
has no hit. The result is the largest s at which the record has no hit, on the
assumption that the hits grow with s. A search pass stops at its first hit:
the former issues no further segment, and results still in the lanes are
ignored. The stop drops every segment in the former at the end of the cycle
in which it arrives (cycle s). The segment that the dispatcher took at that
edge still goes to a lane in cycle s + 1 if one is free, and is dropped at
the end of s + 1 otherwise, so at most one segment is dispatched after s.

Before each pass, once every result of the previous pass has returned, the
controller scales every vertex in use about its region's centre, one vertex a
cycle, and broadcasts it to the four lanes:

    V'.x = sat14(C.x + floor((V.x - C.x) * s / 128))
    V'.y = sat12(C.y + floor((V.y - C.y) * s / 128))

floor rounds towards minus infinity (an arithmetic shift), and sat14 and sat12
saturate to the signed ranges of 14 and 12 bits. C is the centre of the
vertex's region.

8.2 Record result
-----------------

After pass 7 the controller frees the buffer, writes the result to
RESULT.SCALE, increments RESULT.RECORDS, copies the record's word count and
offset to LAST_RECORD, and sets IRQ_STATUS.DONE. STATUS.IDLE rises and
STATUS.BUSY falls two cycles after STORED falls and DONE is set. ``irq`` is
high while any bit of IRQ_STATUS is set together with its enable in CTRL
(DONE with IRQ_DONE_EN, ERROR with IRQ_ERROR_EN and, from release 1.5,
OVERFLOW with IRQ_OVERFLOW_EN).

8.3 Enable and disable
----------------------

While CTRL.ENABLE is 1, the former accepts words and closed records are
processed. When ENABLE is cleared, the former accepts no more words and
discards the open record (not counted as an error). Every closed record is
still finished with the mask that it started with, and STATUS.IDLE then
rises. The mask can be written only while ENABLE is 0 and IDLE is 1, so a
record is never tested against two masks. Setting ENABLE again starts the
former outside a record.

8.4 Throughput
--------------

The throughput figure is the number of clk_core cycles from a pass's first
dispatch to its last, divided by the segments dispatched after the first,
averaged over the passes that dispatched all their segments. PERF_CYCLES and
PERF_SEGMENTS accumulate the numerator and denominator. A pass counts when it
dispatched min(3n - 1, 4095 - offset) segments, at least one. That includes
a search pass whose hit came too late to hold back its last segment, that
is, after the former had passed that segment to the dispatcher.

The dispatcher issues a segment in the first cycle that a lane is free, and
the former adds no bubble, so a counted pass of S segments takes exactly
floor((S - 1) / 4) x max(N, 4) + ((S - 1) mod 4) cycles from its first
dispatch to its last. With E = 16 (N = 6) that tends to 1.5 cycles a
segment. The goal is at most 2.0 cycles a segment with two edge units and in
proportion with three, so at most 1.5 for a 16-edge mask.

9 Register access
=================

The AXI4-Lite slave runs on clk_axi, half the core frequency, with rising
edges aligned to clk_core. It handles one write and one read at a time; a
write whose address and data have both arrived and a pending read are served
in turn, and their order is free. Each access crosses to the register block
over a four-phase request and acknowledge handshake. Because the two clocks
are synchronous, the handshake signals are timed as synchronous paths and pass
through no synchronizer. Every register is 32 bits wide and word addressed;
address bits 1:0 are ignored. Writes to registers honour ``axi_wstrb``. A
register write takes effect in the core before its response is sent. The
protection bits are ignored.

The register map and the outcome of every access are given in the interface
description.

10 Resets
=========

10.1 Synchronizers
------------------

``rst_core_n`` resets the core domain, lanes included, and ``rst_axi_n``
resets the AXI slave. Each pin is sampled by a two-flop mte_reset_sync in its
own domain, without an asynchronous clear, so both the assertion and the
release of a reset reach the domain's flops on its clock edges, two to three
edges after the pin changes. Every flop that has a reset takes it
synchronously from that output. No asynchronous reset therefore reaches a flop
that the other domain samples. Both clocks must run during reset. In scan mode
(``scan_mode`` = 1) each reset pin drives its domain's reset directly.

10.2 Minimum length
-------------------

A reset must be held for at least 16 clk_core cycles (eight clk_axi cycles).
That covers the two synchronizer stages, the handshake between the clocks,
which returns to idle within four clk_axi cycles of a reset on either side,
and the lanes' pipelines, which are cleared in one cycle.

10.3 Core reset alone
---------------------

While the core domain is in reset, ``smp_ready`` is 0, ``irq`` is 0, and every
AXI access ends with SLVERR (reads return zero). Stored records, the mask,
the registers and the lanes are cleared. When the reset ends, a clear of zeros
runs (512 cycles), during which counter reads end with SLVERR, and the former
waits for a word with FIRST. An access in progress in the core when the reset
reaches it ends with SLVERR, unless its acknowledge had already been returned;
a write takes effect at most once, and the reset then clears its register.

10.4 AXI reset alone
--------------------

While the AXI slave is in reset, its ready and valid outputs are 0 and any
access in progress is lost. An access that had already reached the core is
completed there exactly once, and its acknowledge is discarded. The core
domain, its records and its counters are unaffected.

11 Clocks, modes, gating and scan
=================================

The block is built for a 100 MHz grade: clk_core has a period of 10.0 ns
and clk_axi 20.0 ns in mode func. The chip's clock unit derives clk_axi from
clk_core by two, with aligned rising edges, and both enter at the southwest
corner. In mode func ``scan_en`` and ``scan_mode`` are 0. In mode shift
(``scan_en`` and ``scan_mode`` = 1) the tester drives both clocks at 50 ns.
Setup uncertainty is 0.35 ns and hold uncertainty
0.05 ns, with 5% on-chip variation on cells and wires and 10% on the SRAMs,
which have a typical view only. The timing models of both levels carry this
variation in their setup and hold checks (integration notes, section 10.1).

At 1.5 cycles a segment (a 16-edge mask, three edge units a lane) the
engine tests 66.7 million segments a second at 100 MHz, against 60.0 million
at 90 MHz.

Clock gates (mte_clock_gate, sky130_fd_sc_hd__sdlclkp with ``scan_en`` on its
test enable) stop the clock of the lane vertex registers, each edge unit's
pipeline, the lane's input, merge and result registers, the segment
former's registers, the margin controller's scaling path, the mask store,
the hit merge's read data, write-back, read return and clear value
registers, and each SRAM port while they hold their values (section 17).

Every flop becomes a scan flop after the floorplan. Each lane has two chains,
stitched by location. The top has nine chains: chains 0 to 7 each hold a part
of the top's clk_core flops and one lane chain, and chain 8 holds the clk_axi
flops, a lockup latch (sky130_fd_sc_hd__dlxtn) and then clk_core flops. The nine
chains are balanced within 10%.

11.1 The 90 MHz grade
---------------------

A layout that meets 100 MHz also meets the earlier 90 MHz grade (clk_core
11.111 ns, clk_axi 22.222 ns), because no check gets tighter as the period
grows. Cell and wire delays, clock insertion and skew do not depend on the
period. Path class by path class:

* Full-cycle paths within one clock gain the difference of the periods,
  1.111 ns on clk_core and 2.222 ns on clk_axi.
* The SRAMs' read paths launch at the falling edge and are captured at the
  next rising edge, so they gain half of it, 0.556 ns.
* Paths between clk_core and clk_axi run from one rising edge to a later
  one, whose distance is a whole number of clk_core periods at both grades,
  so they gain 1.111 ns or more.
* Inputs and outputs keep their delays in ns (4.4, 11.0 and 5.5 ns), so the
  part of the period left inside the block grows by the difference, as it
  does for the lane's port budgets, which are also in ns.
* Hold is checked at the launching edge, which does not move. On the
  SRAMs' read paths it is checked half a period back, so it gains 0.556 ns.
* The resets' 5 ns limit to their synchronizers, the lane port budgets'
  minimum of 0.5 ns and the input delays' minimum of 0 ns are in ns and do
  not change. Pulse widths and the SRAMs' minimum period only get easier.
* Shift stays at 50 ns, and the static IR drop falls with the switching
  rate.

Both grades assume a 50% duty cycle of clk_core, since the SRAMs' read paths
take its low phase: each 1% of duty-cycle error takes 0.1 ns from them at
100 MHz. The final routed layouts of both levels are also timed at 11.111
and 22.222 ns, at the slow and fast corners, with sign-off's parasitics
(R19). Setup slack grew by 1.111 ns at both levels and hold did not change.

11.2 Synthesis for the grade
----------------------------

Synthesis builds every sum and product for the clock that it is given and
trades all spare time for area. For 11.111 ns it built the lane's 10-bit
segment difference as a ripple of nine sky130_fd_sc_hd__fa_1 cells, 9.66 ns
by its own timing and 0.77 ns within its estimate of the layout, and the
edge units' and the margin controller's final adders as ripple chains of
full adders at about 1 ns a stage. Those chains were the worst paths of
release 1.2 at both levels. The layout then takes further time from them,
which synthesis does not see: scan flops replace plain ones after the
floorplan (0.43 ns of setup at the slow corner against about 0.25 ns), and
registers behind a clock gate are clocked up to 0.2 ns apart.

For 10.0 ns, synthesis times late paths with a derate of 1.15, 10% above
the layout's 1.05, and builds at high effort. The product trees then end in
prefix carry networks, with at most three full adders in a row on the worst
paths. Of the five settings laid out (R18), this one left the most slack at
both levels together; a fixed 0.4 ns of extra setup margin served the lane
as well but left the top a third of the slack. No RTL was changed, so no
proof between RTL versions is needed, and the netlists are proven equal to
the RTL as before.

11.3 Lane port budgets
----------------------

The lane's port budgets count from the mean clock arrival at its registers,
and one set holds in all four placements. At a period P of 10.0 ns with
setup uncertainty U of 0.35 ns, an input budget B leaves the lane
P - U - B for its path from the pin to a register, and an output budget
leaves it the same for its path from a register to the pin. The top's part
was taken from the release 1.2 layout (R16) when the budgets were set, and
is given again as measured in the 100 MHz layout (R19, ``make
check-budgets``, worst of the four lanes). The lane's part is its own
sign-off timing at 10 ns (R19). The following table gives the arithmetic in
ns; each spare is that of R19.

==================  ========  ========  ==========  ======  =========  ==========
Ports               Top, R16  Top, R19  Lane needs  Budget  Top spare  Lane spare
==================  ========  ========  ==========  ======  =========  ==========
seg_*, vtx_* in     5.56      5.77      2.41        6.5     0.73       0.74
seg_ready, hit_*    6.25      5.72      1.61        7.0     1.28       1.04
rst_n in            2.93      3.80      2.71        4.0     0.20       2.94
scan_in*, scan_en   4.01      4.03      --          6.0     1.97       --
scan_out*           2.47      2.60      --          6.5     3.90       --
==================  ========  ========  ==========  ======  =========  ==========

The top needs the most on seg_valid, which reaches the lanes from the
dispatcher's ready flops, and on hit_valid, which reaches the hit result
register from lane 0. The lane needs 2.41 ns from seg_valid through its
ready logic to a register, setup included, and 1.61 ns from its clock to
seg_ready. Every minimum budget is 0.5 ns: the top's earliest arrival at a
lane input, and its shortest path from a lane output, must take at least
that long at the fast corner, which delay cells at the lane's edge or ahead
of the capture register ensure where the wiring is shorter. The tightest
minimum margin in R19 is 0.075 ns (u_lane3, vtx_y[7]).

12 Fixed latencies
==================

The following table counts rising edges of clk_core on the two fixed-latency
paths, without contention.

====  ===========================================  ==================================================
Edge  Segment path (at most 4)                     Hit path (at most 5)
====  ===========================================  ==================================================
0     buffer SRAM latches the read address         lane output register
1     read data register                           hit capture register
2     segment register                             bank request register, drives addr1
3     dispatcher segment register (broadcast)      SRAM latches the read
4     lane input register                          read data register, with the bypass
5                                                  SRAM latches the increment (write)
6                                                  write-back register
====  ===========================================  ==================================================

SRAM read data leaves the macro after the falling edge and is always registered
before it is used. The testbench checks the paths in every run at the SRAM
macros' pins, which its model reports: each pass-0 hit reads its counter
4 + (N + 4) + 3 edges after the buffer read of its word, less the cycles that
its segment waited for a lane, and writes it two edges after the read, that
is, 1 edge after the read data register. The second bench, whose checkers
bind to the lanes' ports, splits the 9 edges into 4 from the buffer read to
the lane input register and 5 from the lane output register to the counter
write (R13). Timing through the SRAMs rests on their typical-only Liberty
with a 10% derate and is an estimate.

13 Floorplan
============

The die is 2,580 x 1,720 um (3:2, 4.44 mm2). The lanes sit in one row along
the north edge, and the five SRAMs in two rows below them: the three counter
banks under the lanes and the two segment buffers along the south edge. Data
enters at the west, beside the segment buffers and the segment former, and
leaves the top as hits counted in the banks, so the top's logic lies in three
horizontal bands and the gaps that join them. The plan follows the data:

* The stream pins lie on the west edge beside the buffers' port-0 pins and
  the channel. The segment former lies along the channel above the buffers,
  between the stream pins and the gap between the buffers, with the
  buffers' read data register.
* The former's queue and segment register, the dispatcher and its segment
  register lie in the spine under the middle of the lane row, reached
  through the gap between u_cnt0 and u_cnt1. The dispatcher's segment
  register, which broadcasts to all four lanes, is placed at the middle of
  the lanes' seg_valid pins, 50 um below the lanes, and its four ready
  flops just below the lanes' seg_ready pins.
* Each lane's hit leaves its south edge into the spine, where the hit merge
  lies, and the hit capture and result registers are placed at the middle
  of the lanes' hit_valid pins, 35 um below the lanes. Each bank's request register lies
  beside its read-address pins, in the gap or column east of the bank. Read
  data leaves the bank's south edge after the falling edge and is
  registered in the channel below it, within half a cycle. The increment,
  the bypass and the write-back registers stay beside that register in the
  channel, and the increment reaches the bank's write port on its north and
  west edges through the gap west of the bank.
* The AXI slave, the register block and the margin controller lie in the
  south-east beside the AXI, irq and scan pins, and in the column east of
  u_cnt2. The margin controller re-reads the segment buffers for each pass
  through the former's replay control, which it reaches along the channel,
  and broadcasts the vertices along the spine.
* Clocks and resets enter at the south-west corner, where the AXI reset
  synchronizer lies beside its pin.

No unit is fenced. The core reset synchronizer and its scan-mode mux lie in
the middle of the spine, from where a reset tree of their own reaches the four
lanes' rst_n pins. The areas are listed in the following table (um, origin at
the southwest corner of the die, rounded to the micron).

=============  ==============  ==============  ==========================================================
Area           x               y               Contents
=============  ==============  ==============  ==========================================================
Lane row       42 to 2538      1085 to 1700    u_lane0 to u_lane3, R0, pins facing the spine, 39.56 um apart
Spine          42 to 2538      960 to 1085     former's queue and segment register, dispatcher and its
                                               ready flops, hit merge and capture, core reset
                                               synchronizer, vertex broadcast
Counter row    206 to 2375     543 to 960      u_cnt0 to u_cnt2, FS, 60 um apart, centred under the lanes
Gaps           889 to 949,     543 to 960      bank request registers (east of u_cnt0 and u_cnt1), write
               1632 to 1692                    ports (west of u_cnt1 and u_cnt2), former's path to the
                                               spine (first gap)
Counter ends   42 to 206,      543 to 960      u_cnt0's write port; u_cnt2's request register, margin
               2375 to 2538                    controller and register block
West strip     42 to 101       41 to 1085      clock and reset trunks, AXI reset synchronizer, stream
                                               wiring, the buffers' west pins
Channel        42 to 2538      463 to 543      segment former, buffer read data, bank read data,
                                               increment, bypass and write-back registers
Buffer row     101 to 1527     47 to 463       u_sbuf0 and u_sbuf1, FS, 60 um apart
South-east     1527 to 2538    41 to 543       AXI slave, register block, margin controller, the banks'
                                               read data and increment where the channel is full; AXI,
                                               irq and scan pins
=============  ==============  ==============  ==========================================================

The SRAMs are all turned upside down (FS). The pins on the macro's bottom
edge then face north: din0, dout0, wmask0, addr0[1:0] and two read-address
pins, addr1[8:7]. Those on its top edge face south: dout1, clk1 and
addr1[1:0]. addr0[8:2], csb0, web0 and clk0 lie on the west edge, and
addr1[6:2] and csb1 on the east edge. The buffers use port 0 alone, so their
signal pins face the channel and the west strip, and their port-1 inputs are
tied, except clk1, which is clocked with clk0 and lies on their south edges.
A counter bank is written on port 0 from the channel through its west gap and
read on port 1 from its east gap and the channel. Each SRAM's top edge lies
0.8 um above a boundary of the global router's 6.9 um cells, where this
macro has routed without overflow. How the router reached the macros' pins
in the built layout is given in R16 and R19. An SRAM pin whose driver lies
beyond the macro's far side gets a buffer beside the pin after each repair,
since its wire would otherwise cross the macro on met5 and break the antenna
rule at the pin, where no diode can be placed (R19).

The outline is derived from the lane row and the macro rows as follows.

* The lane is 594.32 x 614.72 um (0.365 mm2), with a core of 584.20 x
  603.84 um. Release 1.2 sized that core for its cells at 50% utilization,
  with the plan's aspect of 665 / 645, and the outline is kept for the
  100 MHz grade. Synthesized for 10.0 ns the lane has 164,464 um2 of cells
  (18,921 cells), 177,545 um2 once every flop is a scan flop, which fills
  50.3% of the core (R18).
* Four lanes 39.56 um apart (within the 40 um channel limit, and a whole
  number of 0.46 um sites) take 2,495.96 um. The core is 2,496.42 um wide
  (5,427 sites) with the lanes flush with its ends, and 41.86 um of edge on
  the west and 41.72 um on the east for the pins' wiring make the die
  2,580 um wide. The lane row sets the width.
* The counter row (three banks of 683.1 um with two 60 um gaps, 2,169.3 um)
  is centred under it, with 163.8 um at each end. The buffer row (58.74 um
  of west-edge wiring, two banks and a gap, 1,484.9 um) leaves 1,011.5 um of
  the south edge to the AXI cluster.
* The height follows from 3:2: 1,720 um. It holds 40.80 um of south edge,
  the buffer row with its 5.76 um to the core's edge (422.30 um), the channel
  (80.26 um), the counter row (416.54 um), the spine (125.38 um), the lane row
  (614.72 um) and 20 um above the lanes.

The die holds 2.88 mm2 of macros, 65% of its area. The spine is 76 um lower
than in release 1.1 (201 um), since the former's queue, the dispatcher and
the hit capture need about 0.05 mm2 of it.

Three arrangements of the counter row were tried through detailed routing
and the post-route repair, with the lane row, the buffer row and the outline
fixed (R15). The following table gives the layout tool's figures at the slow
corner. Overflow is counted against the router's adjusted capacity, since
every arrangement kept free tracks and routed without violations.

==================  ==================  ============  ============  ===========  ================  =============
Counter row         Overflow at global  Setup at      Hold at       Wire after   Latest top clock  Setup after
                    route (edges,       global route  global route  routing (m)  sink at global    repair (ns)
                    tracks)             (ns)          (ns)                       route, skew (ns)
==================  ==================  ============  ============  ===========  ================  =============
Over the buffers    2,371, 3,853        +1.199        +0.113        1.108        5.222, 0.362      +0.484
Centred             2,608, 3,950        +0.996        +0.106        1.083        4.920, 0.333      +0.968
Against east edge   2,632, 5,270        +1.004        +0.101        1.098        4.970, 0.253      +0.912
==================  ==================  ============  ============  ===========  ================  =============

The centred row is built. It has the least wire and the earliest clock, and
its slack held through the repair. Over the buffers, the lanes' hit paths
to the capture register lost 0.7 ns in the repair, after 70 slew and load
misses on its new routes. Against the east edge, the lane pins and the
banks' write pins share the least of the spine's length, but the row
overflowed most.

The clk_core tree is a trunk from the corner up the west strip and along the
spine, with one tap at each lane's clock pin, a branch along the channel from
the west strip, and taps for groups of the top's registers, for each clock
gate and for each SRAM clock pin (a counter bank has two, clk0 on its west
edge and clk1 on its south edge). The clk_axi trunk runs beside it up the west
strip and along the channel to the south-east. Insertion delay is at most
6.0 ns from the corner pins to any flop or macro clock pin through both
levels, planned as 2.7 ns of trunk at the top and 2.3 ns inside a lane, the
lane's own figure, with 1.0 ns spare. In the built layouts the trunk to the
lanes' clock pins takes about 2.8 ns at ss. Skew, the spread of propagated clock
arrival over every flop and macro clock pin of both clocks at one corner
without derate or uncertainty, is at most 0.8 ns, planned as 0.3 ns inside a
lane and 0.5 ns at the top.

The floorplan check holds at least 95% of each unit's named cell area to its
areas above, which it finds from the macros' placed edges. Release 1.1 was
built in a die of 2,820 x 1,880 um (5.30 mm2), whose width was set by a 470 um
west column for the segment former, the counter row and its east strip. That
die was 43% empty. Fencing each unit to its area gave 0.55 ns less setup slack
and 20% more wire than the unfenced placement (R08).

14 Power and layers
===================

Lanes route on met1 to met4, with met4 straps and their supply pins on met4.
The top routes on met1 to met5 and joins the lanes and the SRAMs' vccd1 and
vssd1 from met5 straps. The static IR drop limit of 3% per rail is shared as 1%
inside a lane and 2% at the top, with 8 mW assumed per SRAM macro.

14.1 Decoupling
---------------

Decap cells (sky130_fd_sc_hd__decap_3 to decap_12) are placed in the free
rows of both levels ahead of detailed routing, where the static drop is
largest. The amount follows from the switched capacitance of the workload
run (1.8 V at the typical corner), C_sw = P / (V^2 f). When a
cycle's switched charge is drawn from the rail, charge sharing lowers it by
C_sw / (C_sw + C_dec), so 9 x C_sw of decoupling holds the drop within 10%
without help from the grid. A cell's capacitance is taken as the gate area
of its two transistors at 8.3 fF/um2, the thin oxide's capacitance, which
gives 55.9 fF for decap_12; this is an estimate.

The figures are those of the 10 ns sign-off runs with the spare cells, at
100 MHz (R21). The spare flops' clock pins count in the lane's switching
power. The lane places 236 pF, set from a first layout with spares that
switched 8.46 mW. The built layout switches 8.54 mW, whose target is
237 pF, so the lane holds 8.95 times its C_sw and the drop 10.05%, a miss
of 0.55% on the rule. A layout at 240 pF moved the top so that two clk_axi
leaf buffers broke the clock slew limit, and it was not kept (R21). Since
C_sw is the charge switched in a cycle, it does not grow with the clock
rate, only with the netlist. The following table gives the derivation at
each level. The lane counts its switching power only, since internal power
is mostly drawn and returned within the cells. The top counts its own
cells' switching power and the 8 mW assumed for each SRAM macro, whose
split is not known. At 100 MHz that fixed figure gives a smaller C_sw than
at 90 MHz, and the top keeps release 1.2's 1,335 pF, which is more than its
target.

==========  ====================  ===========  ==============  ==========================
Level       Power counted         C_sw         Decap target    Placed
==========  ====================  ===========  ==============  ==========================
mte_lane    8.54 mW switching     26.4 pF      237 pF          7,379 cells, 236.0 pF
mte_top     3.80 mW + 5 x 8 mW    135.2 pF     1,217 pF        31,916 cells, 1,335.0 pF
==========  ====================  ===========  ==============  ==========================

15 Spare cells and revision
===========================

Both levels carry clusters of spare cells, so that a functional fix found
after tape-out can be made by a change in metal alone. The revision field of
the ID register comes from tie cells, one a bit, so that the same change
steps the revision. Spares serve no function. Every size figure counts them
apart from the design's cells, and their instance names begin with
``spare_``.

15.1 Fixes and cell mix
-----------------------

The fixes that a block of this kind typically needs after tape-out are given
in the following table with the cells that each takes. Every flop of the
design is a sky130_fd_sc_hd__sdfxtp, whose reset is synchronous, so a new
register's reset or set is a gate on its D input.

==================================  ==============================================================
Fix                                 Cells
==================================  ==============================================================
Register or status bit              one flop, a nand2 or nor2 and an inverter for its synchronous
                                    reset or set term, a mux2 where it holds, an and-or-invert
                                    gate and an inverter for its bit of the read mux
Interrupt term                      a nand2 or nor2 for the term, an inverter into the irq sum
Changed enable or next-state term   an and-or-invert or or-and-invert gate, a nand2 or nor2, an
                                    inverter
Lane result or ready term           an xor2 for a changed compare or polarity, a nand2 or nor2,
                                    an inverter
New load far from its driver        a buffer of strength 2 or 4, or a pair of inverters
Rerouted net over the antenna rule  a diode beside the gate it protects
==================================  ==============================================================

A cluster holds enough for one register fix and one other fix of each kind,
as given in the following table (areas in um2 from the cell library). The
logic gates have strength 2, since a strength 1 and-or-invert, or-and-invert
or xor2 gate meets the 0.5 ns slew limit at ss only up to 55 to 65 um of
wire (section 15.2). A lane cluster has one flop, since a lane holds no
register that software reads and a lane fix is most often a result or ready
term. A top cluster has two. Inputs are counted with a flop's D, SCD and SCE
and a diode's one pin.

==============================  ==========  ==========  ======  =========  =========
Cell (sky130_fd_sc_hd\_\_)      Lane count  Top count   Inputs  Area each  Leakage
                                                        each               each (pW)
==============================  ==========  ==========  ======  =========  =========
inv_2                           3           3           1       3.75       4.25
inv_4                           1           1           1       6.26       4.46
buf_2                           1           1           1       5.01       3.93
buf_4                           1           1           1       7.51       4.80
nand2_2                         2           2           2       6.26       2.46
nor2_2                          2           2           2       6.26       1.92
a21oi_2 (and-or-invert)         1           1           3       8.76       1.79
o21ai_2 (or-and-invert)         1           1           3       8.76       2.08
xor2_2                          1           1           2       16.27      5.59
mux2_1                          1           1           3       11.26      4.03
sdfxtp_1                        1           2           3       26.28      9.60
diode_2                         2           2           1       2.50       0.01
conb_1 (tie)                    4           5           0       3.75       3.24
Cluster                         21 cells    23 cells    30, 33  146.39,    70.8,
                                                                176.42     83.6
==============================  ==========  ==========  ======  =========  =========

Leakage is the cell library's figure at the typical corner (tt, 1.80 V,
25 C), which sign-off's power figure uses. At ss and 100 C a cluster leaks
80 nW in the lane and 96 nW at the top.

15.2 Distance from logic
------------------------

A fix moves a function onto a spare. That adds a wire from the signal's
source to the spare and a wire from the spare to its load. Every logic cell
lies within a Manhattan distance d of the centre of a full cluster, one whose
cells are all present and unused, so that each wire of a fix is about d long
(a route is at least as long as the Manhattan distance). Logic cells are the
placed cells that compute: every cell but buffers, inverters, delay cells,
ties, spares and physical cells, since a fix connects to the gates and flops
around a buffered wire.

Each wire must keep the 0.5 ns slew limit at ss, which no metal-only change
can mend by resizing. The following table gives, from the cell library at
ss with an input slew of 0.22 ns, the longest wire at 0.17 fF/um (the mean of
met1 to met3 in the flow's wire values, plus a 2 fF pin) that each driver
meets the limit with, and the delay that 100 and 200 um of wire add.

============================  ============  ===========  ===========
Driver (sky130_fd_sc_hd\_\_)  Longest wire  Added delay  Added delay
                              (um)          at 100 um    at 200 um
============================  ============  ===========  ===========
a21oi_1, o22ai_1 (design)     55 to 65      0.40 ns      0.79 ns
nand2_1 (design)              165           0.21 ns      0.41 ns
a21oi_2, xor2_2 (spare)       125           0.22 ns      0.44 ns
o21ai_2, nor2_2 (spare)       130 to 145    0.21 ns      0.43 ns
mux2_1 (spare)                190           0.19 ns      0.35 ns
buf_2, inv_2 (spare)          365 to 390    0.10 ns      0.19 ns
buf_4, inv_4 (spare)          655 to 685    0.06 ns      0.12 ns
============================  ============  ===========  ===========

The distances are set from the weakest spare gate:

* In the lane, d is 100 um. A spare gate's output wire then stays 20% inside
  its 125 um slew limit, which leaves room for a route's detour, and costs
  at most 0.22 ns. The input wire from a design gate of the nand2_1 class
  costs about 0.21 ns.
* At the top, d is 200 um. A fix whose output wire is longer than 100 um
  ends in the cluster's buf_2, buf_4 or inv_4, which drive 200 um for 0.12
  to 0.19 ns. The top's logic is spread over long bands between the macros,
  and 100 um there would need about four times the clusters.
* A source gate of strength 1 with and-or-invert or or-and-invert logic
  meets the slew limit only up to 55 to 65 um. A fix that takes a signal from
  such a gate further than that takes it from the gate's load side through a
  spare buffer, or is judged by sign-off's slew check after the change.
  Wire resistance adds under 5 ps at these lengths.

A fix on a lane port path at the top may add no more than that path's top
spare in the port budgets (section 11.3): 0.73 ns on seg_* and vtx_*, 1.28 ns
on seg_ready and hit_*.
One cluster is therefore placed beside the held groups at the middle of the
lane row, south of them where the spine leaves room and else west or east
of them. A fix on the lanes' rst_n path, which has 0.20 ns of top
spare, is not supported.

15.3 Placement
--------------

The clusters are placed by query after detailed placement, from the legal
places of the cells. Logic cells are counted in bins (5 um in the lane,
10 um at the top). Candidate centres lie on a 10 um grid clear of the
keep-outs below. A bin is reached from a centre when its own centre lies
within d, less the bin's Manhattan half diagonal and an allowance for cells
that later repair and legalization move: 3 um in the lane and 20 um at the
top, where repair of the spine's long wires moved cells that far in R21.
Each cover starts from the seed cluster (the top's, beside the held groups)
and a diamond lattice of
centres at one of eight offsets, or from the seed alone, and the candidate
that reaches the most bins not yet reached, and lies at least 50 um from
every centre already taken, is added until every bin is reached. Centres
that others make redundant are dropped, and the smallest cover is built.

No cluster is placed in these keep-outs, each grown by the cluster's half
size of 12 um:

* a macro and the 10 um halo around it;
* the lane row from the first lane to the last, with 10 um around it, which
  takes in the 39.56 um channels between lanes;
* the held groups at the middle of the lane row (the hit capture and result
  registers and the dispatcher's segment register), the core reset
  synchronizer and the lanes' seg_ready flops, with 20 um around them and
  8 um more for the few microns that repair may still move them, since
  their places set the lanes' port budgets;
* 10 um along the core's edge.

A cluster's cells are set on free sites of six rows about its centre,
clear of taps and halos, and held there (FIRM) while the design's cells are
legalized around them, which moves only the cells that they overlap. They lie within 20 um of the centre in the lane and
25 um at the top, where a cluster has two more cells (Manhattan), and never
move again, so that the base that an ECO starts from keeps them where the
plan put them.

15.4 Connection
---------------

* Each spare input is tied to the LO output of one of its cluster's tie
  cells, at most eight inputs to a tie. The HI outputs are left open, so
  that a fix that needs one input high moves that pin alone to a HI output
  of the same cluster. Each tie cell keeps one site free on each side, since
  conb_1 beside some cells breaks the npc spacing rule (npc.2, 0.27 um).
* Spare outputs are left open.
* A spare flop's clock pin is a leaf of the clock tree. Before the tree is
  built it joins the ungated clock of the domain that has the most flops
  within d of the cluster. A top cluster with flops of both domains within d
  gives its second flop to the other clock. The tree builder then balances
  the spare flops with the rest. A fix that uses a spare flop leaves the
  tree's cells, places and sinks as signed off. A tied-off clock pin would
  instead need a new load on a leaf net of the built tree, which changes
  that leaf's delay and the skew that the base was signed off with. The cost
  is the spare flops' sinks in the tree and their clock power (section
  15.5).
* Spare flops are not scanned. They are inserted after the chains are
  stitched, with SCE, SCD and D tied low. A fix that uses one for a new
  register splices it into a chain in metal (SCD from the chain's previous
  flop, SCE to scan_en), only between two flops of its own clock, never
  after a synchronizer's first stage, and records the new order for the
  shift check. A spare flop left out of every chain costs the fault
  coverage of its own cone.
* Spares other than flops, and every spare tie, are marked dont_touch, so
  that repair, buffer removal and the post-route ECO leave them. Flops are
  left free, since a dont_touch flop stops the tree builder, and no repair
  step removes a flop.
* Spares are inserted after placement and its repair, before the clock
  tree, the repairs after it and the decap cells, which then fill the free
  rows around them. Placed before the legalization, the clusters had been
  set among registers that then moved up to 40 um (R21).
* A spare adds no timing path. Its inputs are constants and its outputs
  drive nothing, so sign-off's equivalence and rtl checks need no entry for
  it, and its flop is a clock sink with no data path.

15.5 Figures
------------

The following table gives the figures of the built layouts (R21: the spare
check's tables, runs/spares_lane.txt and runs/spares_top.txt, and sign-off's
power). The design's cell area is every placed cell but taps, decaps, fills
and spares.

==========================================  ====================  ====================
Figure                                      mte_lane              mte_top
==========================================  ====================  ====================
Clusters                                    31                    22
Spare cells (of them flops, ties)           651 (31, 124)         506 (44, 110)
Spare area                                  4,538 um2             3,881 um2
Share of the design's cell area             2.44%                 2.62%
Leakage, tt (ss and 100 C)                  2.2 nW (2.5 uW)       1.8 nW (2.1 uW)
Spare flops on each clock                   31 clk_core           40 clk_core, 4 clk_axi
Clock power of the spare flops, workload    0.12 mW               0.17 mW
Farthest logic cell from a full cluster     92.7 um               172.0 um
Farthest flop from a spare flop of its      95.6 um               172.8 um
clock
==========================================  ====================  ====================

The share is above the 1 to 2% that such plans usually aim at. It follows
from the distances of section 15.2, which rest on the slew limit of the
weakest spare gate, and from the mix of section 15.1. The spare flops add
31 sinks to the lane's tree (2,122 against 2,091) and 44 to the top's, whose
skew stays within the plan (section 13). Their clock power is included in
the decap targets of section 14.1, and their leakage in every power figure.
Spares draw no current of their own on the IR-drop maps beyond leakage.

15.6 Revision field
-------------------

ID bits 7:0 hold the revision, 0x01 in release 1.4, 0x02 in release 1.5 and 0x03 in release 1.6,
and bits 31:8 read
0x4D5445. Each revision bit comes from a sky130_fd_sc_hd__conb_1 behind the
revision wrapper, whose HI or LO output drives the bit's input of the
register read mux. The eight tie cells are placed by query beside the read
mux gates that they drive. The bits are constants, so they start no timing
path, and a step leaves the read mux's path from the address decode to the
read data as it was. That path runs from the AXI slave's request registers
on clk_axi to the read data register on clk_core, one clk_core period at the
grade, since the clocks' rising edges are aligned.

A metal-only release moves the wire of each bit that changes from one
output of its tie cell to the other. The li1 pins stay as they are, and the
change takes mcon and met1, two masks, at the tie cell. A fix almost always
changes met1 at the pins of the spares that it uses, so the revision step
rides with it. A fix confined to the upper metals would need mcon and met1
for the revision alone. The revision steps with every metal-only release,
and the wrapper's value in the RTL steps with it in the release's patch, so
that the RTL and the layout agree.

15.7 Metal-only ECO
-------------------

A functional change after tape-out is made on the routed database of the
release, in a stage of its own on a copy, as follows.

#. The changed RTL is a patch that make applies to a copy of the release's
   RTL. It is synthesized with every cell outside the clusters' mix set as
   dont_use, so that the changed cones come out in the spares' cells and
   strengths.
#. The changed registers' fan-in cones are compared with the release's
   netlist by register name. Each new or changed gate is mapped by query
   onto a spare of the same cell in the nearest full cluster, with its
   inputs moved off the ties. Gates that the change leaves unused keep their
   places, their outputs are left open, and their inputs are tied to a LO
   output of the nearest cluster in the same change, so that no input
   floats.
#. Only the nets whose pins changed are routed, with every other net held
   as it is (each held net is made special for the session, so that the
   router cannot move it), and the new wiring is spliced into the release's
   database.
#. No cell is added, moved, resized or removed. A rerouted net that breaks
   the antenna rule takes a spare diode of its cluster, or a hop to a higher
   metal near the gate. A slew or hold miss is mended by the choice of spare
   and route, never by a new buffer. Every base layer (wells, implants,
   diffusion, tap, poly and licon) stays as it is. li1 changes only by the
   landings of new mcon vias on the cells' pins, and mcon and the metal and
   via layers above change.
#. The revision cells are stepped in the same change.
#. The result is judged by sign-off's frozen check against the release's
   database (placement, base layers, clock tree, pins and outline kept, the
   layers that the change leaves named as held, the used spares listed),
   by its equivalence
   check against the resynthesized netlist, by the full sign-off at both
   levels, and by the spare check with the list of used spares.

A fix inside the lane changes the lane's layout, and so all four placements
at the top, the lane's abstract and Liberty views, and the flat timing
against the lane port budgets. The budgets are checked again in every
placement. A fix that needs a new signal between a lane and the top cannot be
made in metal, since the lane has no spare ports. Release 1.5 made the
procedure's first change, at the top (section 16).

15.8 Rebuild
------------

The final layouts of a release must rebuild exactly from its commit, since a
metal-only ECO starts from them. The release commits a manifest
(runs/release_manifest.txt, written by ``make manifest``) that gives the
SHA-256 of each level's final DEF, GDS and netlist, with keys of the tool
versions and settings and the thread counts that made them. A commit cannot
hold its own hash, so the releases are listed in a table outside them
(runs/releases.txt): each line gives the release, its full commit hash and
the path of the manifest in that commit, or '-' for releases made before
the manifest. ``make rebuild RELEASE=1.4`` takes that commit's files alone,
stops if the installed tools differ from the manifest's, builds both levels
in build/rebuild/1.4 at the pinned thread counts and compares every file
with the manifest. ``make rebuild COMMIT=...`` does the same for any commit.
The git directory is given by RELEASE_GIT and passed on to the release's own
make, so that a release whose build needs an older commit (release 1.5
needs release 1.4) can read it from an exported tree. The release's
databases themselves are kept with the tape-out data, outside the
repository, as the ECO's start.

15.9 Spare check
----------------

``make check-spares``, part of ``make checks``, reads the final layout of
each level and fails where the plan above is broken:

* a cluster whose cells differ from the mix, are not held in place, or lie
  more than 20 um (lane) or 25 um (top) from its centroid, and a number of
  clusters that differs from the number that the flow placed;
* a logic cell further than d from the nearest full cluster, and a flop
  further than d from a spare flop of its own clock;
* a spare cell in a keep-out;
* a spare input that is not on a tie of its cluster, a tie that drives more
  than eight inputs or any cell but spares, and a spare output that is
  connected;
* a spare flop off its clock (or behind a clock gate) or in a scan chain;
* a spare gate or tie without dont_touch;
* at the top, a revision cell that is missing, has both or neither output
  connected, or gives a value other than the release's.

After an ECO it takes the list of used spares, holds the rest to the same
rules and reports the distance as a figure. ``make check-spares-bad`` runs it
on faulty copies of the lane's layout (one cluster removed, an untied spare
input, a spare flop on a gated clock, a spare flop in a chain, and a spare
cell no longer held) and expects each to fail for its own reason.

16 Release 1.5: overflow interrupt in metal
============================================

Release 1.5 adds one interrupt source to the register block. It is made in
metal alone on release 1.4's layouts, by the procedure of section 15.7, from
the top's spare cells. The lane is release 1.4's, byte for byte. This
section was written before the RTL change.

16.1 Function
-------------

* IRQ_STATUS bit 2 is OVERFLOW, write one to clear, 0 after reset. It is set
  in the cycle in which the segment former closes a record at 512 words
  (section 3.2). That is the event that counts ERRORS.OVERFLOW, and it sets
  the bit also when that count has saturated at 255.
* A write of 1 to IRQ_STATUS bit 2 clears OVERFLOW. An overflow in the cycle
  of that write leaves the bit set, as for DONE and ERROR.
* ERROR keeps its meaning: every framing error sets it, an overflow
  included, so an overflow sets both bits.
* CTRL bit 3 is IRQ_OVERFLOW_EN, read and write, 0 after reset. While it is
  1, ``irq`` is raised on IRQ_STATUS.OVERFLOW. ``irq`` stays registered, and
  the new term has the timing of the other two: ``irq`` rises in the cycle
  after both the bit and its enable are 1, and falls in the cycle after
  either is 0.
* A core reset clears both new bits, as it clears the other bits of CTRL and
  IRQ_STATUS.
* ID reads 0x4D544502: the revision is 0x02.
* Nothing else changes: no port, no other register bit, no cycle of any other
  behaviour, and no file of the lane.

16.2 Patch
----------

The RTL change lies in the register block and in the value of its revision
wrapper (0x01 to 0x02). The registers that it touches, by their names in the
netlist, are:

* ``u_regs.irq_overflow``, the new status bit, and
  ``u_regs.ctrl_irq_overflow_enable``, the new enable: two new clk_core
  registers, each with its synchronous reset as a gate on its D input
  (section 15.1);
* ``u_regs.irq``, whose next state gains the term OVERFLOW and
  IRQ_OVERFLOW_EN;
* ``u_regs.ack_rdata[2]`` and ``u_regs.ack_rdata[3]``, the read data bits
  that return IRQ_STATUS.OVERFLOW and CTRL.IRQ_OVERFLOW_EN;
* revision bits 0 and 1, which change at their tie cells alone (bit 0 from
  HI to LO, bit 1 from LO to HI) and touch no gate.

The read data bits are one-cycle paths from the AXI slave's request
registers (clk_axi) and the register block's own registers to the clk_core
read data register; the clocks' rising edges are aligned, so both kinds are
timed over one clk_core period at the grade. The irq term is a path of one
clk_core period between registers of the register block.

16.3 ECO stages
---------------

The change is made by scripted stages, each of which reads the one before
and finds cells and nets by query, never by coordinates typed into a script.

#. **Base.** Release 1.4's final layouts are built from its commit's
   committed files alone and compared with its manifest (section 15.8). The
   lane's layout and views are then release 1.4's. The top's final database
   is the start of the ECO and of the frozen check.
#. **Patch netlist.** The new RTL of the top is synthesized with every cell
   outside the clusters' mix set (section 15.1) as dont_use. The mix set's
   flop is sdfxtp_1; synthesis maps a register to its scan-less twin
   dfxtp_1, as for the base, and the spare that takes it is an sdfxtp_1 with
   SCE low in function. This netlist is also sign-off's synthesized netlist
   of the new RTL for its equivalence check.
#. **Cone comparison.** Both netlists are simulated on the same random
   values of their common inputs: ports, register outputs and macro outputs,
   paired by name, with scan_en and scan_mode at 0 and the revision step
   applied to the base. A register whose next-state function differs, or
   that exists only in the new netlist, is changed. Random values seldom
   reach an address decode, so every register of the register block is also
   compared by an SMT solver, and so is every net that the walk below takes
   from the base.
#. **Patch cones.** A changed register whose new next state equals its old
   one while the new registers are 0 takes a one-term patch at a point p of
   its old cone: a net with one load, at most three gates behind D. The
   patch is p or (new register and c1 and c2), or p and not (new register
   and c1 and c2), where c1 and c2 are nets of the base (or the other new
   register) found by simulation around a solver's model of the difference
   and then proved, for the whole next state, with p replaced. The point's
   old net is kept and feeds the patch, so no gate of the base is freed. Any
   other cone is walked in the new netlist from its D input towards its
   sources, and stops at each net that the solver proves equal to a net of
   the base, and at register outputs. Every gate passed on the way is a new
   gate. Equal nets, and complementary ones behind a spare inverter, are
   kept as alternatives. The equivalence check after the change proves the
   whole.
#. **Spare mapping.** Each patch has several ways of cells: its gates as
   synthesized, or its and-or-invert, or-and-invert and mux gates rebuilt of
   nand2, nor2 and inverters, and, for a one-term patch, an a21oi or an
   o21ai form. A way goes to one cluster, or a single cell to another, and
   each new register to a spare flop on clk_core. Each cell takes the spare
   of its cluster that its weakest source reaches most easily. Buffers and
   inverters are also made of spare gates with their other inputs tied (an
   xor2 or a mux2 as a buffer, a nand2 or a nor2 as an inverter). A net
   whose transition would pass the limit takes a repeater: a spare buffer,
   or an inverter pair, near a weak source of the base, and the free buffers
   of its own cluster for a spare's net. The choice is searched: the nearest
   clusters of each way, one choice and two ways at a time and single cells,
   from six orders of the registers drawn with a fixed seed. Its cost is the
   estimated transition over 0.45 ns at ss (Liberty tables of the driver,
   pin capacitance and 0.22 fF/um on a spanning tree of the pins), then the
   delay that each one-term patch adds to its old path beyond the register's
   setup slack in the release less 0.25 ns (the slack measured by a stage of
   its own), then the new wire. A spare's input that the patch leaves unused
   stays on its tie.
#. **Freed gates.** A gate of the base whose output no longer drives
   anything after the change is freed, with every gate behind it that
   drove only freed gates. Its output is left open and each of its inputs is
   moved to the LO output of a tie of the nearest cluster, in the same
   change; the tie's room of eight inputs is not counted there (design
   review, E14). Release 1.5 frees no gate.
#. **Revision.** The nets of the revision bits that change move from one
   output of their tie cell to the other.
#. **Scan.** Each new register is spliced into a scan chain between two
   clk_core flops that follow each other in the chain, neither of them a
   synchronizer stage, where the splice adds the least wire: SCD from the
   first flop's output, its output to the second flop's SCD, SCE to the
   scan enable net of the first flop. The new chain order is written for the
   shift check, and the chains stay within 10% of each other in length.
#. **Routing.** Only the nets whose pins changed are routed. Every other
   net is held: in a scratch session its wiring is made special wiring, so
   that the router sees it as fixed metal and cannot move it. A net that
   only gains pins keeps its wiring, which the router extends, and a net
   that loses a pin is routed anew. New wire keeps to met1 to met3, and the
   router's top layer is raised only to keep a net's existing upper metal.
   Antenna violations are mended by metal bridges, a hop between layers. The
   changed nets' wiring is then spliced into the release's DEF. No cell is
   added, moved, resized or removed, and no repair step runs.
#. **Change table.** The stage writes each used spare (cluster, cell, new
   function, distance from its sources and to its loads), each changed net
   with its routed length, and the layers that the change uses.

16.4 Judgement
--------------

The change is judged by sign-off's frozen check against the rebuilt release
1.4 top (ports, base layers, placement, clock tree, pins, pin order and
outline kept, and the layers that the change leaves, via4 and met5, named as
held, which is what the check's layers entry means), by its equivalence check
against the patch netlist, which must be a full proof, and by its rtl check
against the new RTL; by the full sign-off of both levels with the release
bars; and by every own check: flat timing at both corners and in shift,
insertion and skew, lane budgets, SRAM paths, the 90 MHz grade, scan shift
with the new order, the spare check with the list of used spares, DRC, LVS,
antenna and IR drop, and three checks of the change: every net outside it
byte for byte as in release 1.4, every cell input on a driven net, and the
lane's files equal to release 1.4's. The testbench gets tests for each rule of section 16.1
and runs on the top's final netlist in gate simulation too.

16.5 Result
-----------

The change of release 1.5 is summarized in the following table (R23; the
spare table and the routed lengths are in runs/eco_changes.txt).

=====================================  ==========================================================
Figure                                 Value
=====================================  ==========================================================
Registers                              2 new (spare flops of clusters 13 and 16), 3 changed
                                       (ack_rdata[2], ack_rdata[3], irq), 0 freed gates
Spares used                            35 in clusters 2, 3, 5, 11, 13 and 16: 9 inv_2, 6 buf_4,
                                       6 nand2_2, 4 inv_4, 2 a21oi_2, 2 buf_2, 2 nor2_2,
                                       2 sdfxtp_1, 1 o21ai_2, 1 mux2_1
Nets routed anew                       77 (14 of them keep their wiring and gain pins), 7.24 mm
Cells added, removed, resized, moved   0, 0, 0, 0 (frozen check, 75 nets rerouted)
Masks changed                          li1 (contact landings), mcon, met1, via, met2, via2,
                                       met3; via3 and met4 by one removed segment
Setup, hold (func)                     +0.897 ns (ss), +0.085 ns (ff), as in release 1.4
Scan                                   chain 8 of 1,151 flops, the others 1,146 to 1,149
=====================================  ==========================================================

Cluster 5, the only one within 100 um of the register block's read data
registers, holds both read data patches and the input stages of the
overflow bit's next state, and lends its buffers to the weak sources
around it. The other patches lie 150 to 330 um away, behind spare buffers.
The spare plan of section 15 gives the register block one full cluster,
which a change of five registers outgrows; after the change clusters 2, 3,
5, 11, 13 and 16 are no longer full, and logic cells lie up to 669 um from a
full cluster (the spare check's figure).

17 Release 1.6: power
=====================

Release 1.6 is a base release: both levels are built again from the RTL, in
the outlines, at the grade and on the workload of release 1.5, with every
function of release 1.5. It lowers the power that sign-off's power check
gives on the workload (typical corner, 100 MHz) from 148.5 mW to at most
115 mW at the top and from 17.38 mW to at most 15.6 mW in a lane, and
brings the lane's decoupling to nine times its switched capacitance. This
section was written from the counts of run R25 before the RTL change.

17.1 Where the power goes
-------------------------

The power check counts each SRAM macro at its typical Liberty plus the
8 mW of section 14, and each lane at the power of the lane's own run. The
macro's Liberty gives each clock pin (clk0 and clk1) the same energy at
every edge, whether the port is selected or not. The following table gives
release 1.5's groups (R23 for the top, R21 for the lane, counted in R25).

===========================  ============  ==========================================
Group                        Power (mW)    Counts behind it (R25)
===========================  ============  ==========================================
Top, four lanes              69.50         17.38 mW each, from the lane's run
Top, five SRAMs              67.71         40.00 assumed, 27.71 from the Liberty clock
                                           pins at every edge of both ports
Top, own cells               11.31         clock network 5.65, flops 4.44, logic 1.22
Lane, edge units             13.23         flops 5.20 (product stage 651 flops,
                                           2.32 mW), logic 8.03
Lane, clock network          3.14          241 cells, 123 of them clkbuf_16
Lane, control                0.96          179 free-running flops, 0.76 mW
Lane, vertex store           0.05          every register behind a gate
===========================  ============  ==========================================

On the workload a segment buffer's port 0 is selected in 9.3% (u_sbuf0)
and 6.7% (u_sbuf1) of the clk_core cycles and its port 1 never, and a
counter bank's ports in 0.5% each. The top's flops clocked in every cycle
are mostly those of the hit merge (409 flops, 1.63 mW), whose registers load
only on a hit or a counter read. In a lane the edge units run in long
bursts, a segment every six cycles for 61% of the workload, and rest for
the other 39%.

17.2 Savings
------------

Each saving is named with its cause and its estimate from those counts. The
clock gates are sky130_fd_sc_hd__sdlclkp cells behind mte_clock_gate, with
``scan_en`` on the test enable, so that every flop shifts in mode shift and
every flop stays on a chain.

===  ==========================================  ================================  ==============
No.  Change                                      Cause                             Estimate (mW)
===  ==========================================  ================================  ==============
P1   A clock gate at each SRAM port, enabled by  27.71 mW of clock pin energy at   -27.1 top
     the port's select                           every edge, selected in 0 to
                                                 9.3% of cycles
P2   Gates on the hit merge's read data,         283 of its 409 flops clocked in   -1.1 top
     write-back, read return and clear value     every cycle (1.63 mW) for loads
     registers, with their existing enables      in under 1% of them
P3   Each edge unit keeps d1 to d4 (28, 28, 26   651 product stage flops,          -1.5 lane
     and 26 bits) instead of their eight         2.32 mW, for a compare stage
     products; the compare stage takes sign      that tests sign and zero only
     and zero of each
P4   Gates on the lane's segment and vertex      112 of the 179 free-running       -0.4 lane
     input registers (by the port's valid),      flops, 0.46 mW
     the merge registers and the result
     registers (with their existing enables)
P5   The lane's tree from clkbuf_4 and           0.87 mW of clkbuf_16 internal     -0.3 lane
     clkbuf_8 below its root                     power at 123 of its cells
===  ==========================================  ================================  ==============

The estimates give a lane of about 15.2 mW and a top of about 111 mW
(148.5 - 27.1 - 1.1 - 4 x 2.2). P3 is the largest lane saving: 300 fewer
flops at about 3.6 uW each, a share of the tree that drives them, and one
adder tree for each difference in place of two products and a comparator.
The products at any input stay below 2^26 (d1, d2) and 2^24 (d3, d4) in
magnitude, so the differences fit their widths and every sign and zero is
that of release 1.5.

After the review, the first layout with P1 to P5 gave the lane 15.70 mW
(clock network 2.58, flops 4.74, logic 8.39 mW), short of 15.6 mW. The
flops and the tree fell by 1.91 mW as estimated, and the logic rose by
0.23 mW, since the product stage's adder trees grew with the subtraction.
A sixth saving was then added, which the review did not see.

===  ==========================================  ================================  ==============
No.  Change                                      Cause                             Estimate (mW)
===  ==========================================  ================================  ==============
P6   Each edge unit's selected edge loads only   Of the 18 edges of a 16-edge      -0.5 lane
     for a used edge of a segment's steps, on a  mask's six steps two are unused,
     gate of its own, and holds otherwise        and their products switch the
                                                 8.4 mW logic for nothing
===  ==========================================  ================================  ==============

P5 was taken back. Without clkbuf_16 the lane's insertion rose from 2.3 to
2.8 ns at ss, which put the lane's hit_valid output at 7.31 ns against its
7.0 ns budget, for a saving of about 0.1 mW.

No port, register, bit, cycle or latency of the *mte_top interface
description* changes. P2 and the result registers of P4 only move an
existing load enable onto a clock gate. The input registers of P4 now hold
their value while their valid is low, and nothing reads them then.

17.3 SRAM port clocks and the latency checks
--------------------------------------------

A port's clock runs only in the cycles in which the port is selected. The
macro registers its inputs at the rising edge and reads or writes at the
falling edge of a selected cycle, and a read's data holds until the port's
next rising edge, which now comes only with its next select. Every user
already takes read data at the next rising edge of clk_core.

A port's clock also runs in the cycle after each select and in every cycle
of the core reset. The macro's control keeps a port's word line open while
its clock is low after a select, until a rising edge finds the port
deselected, and its select register powers up in any state. Both would hold
a word line open under a stopped clock (design review, R1).

The testbench's macro model reports port events and runs the segment and
write latency timers (segment overdue and write overdue) at each edge of
the macro's clocks, so with gated clocks these timers run only in selected
cycles. Before P1 is accepted, two planted faults are added to the
sign-off configuration, and each must fail the testbench with P1 in:

* the segment path from the buffer read to a lane's input register one
  cycle longer (the dispatcher's segment reaches the lanes through one more
  register, and a lane counts as busy while its segment is in it);
* the counter write one cycle later after a lane's output register (the
  lanes' results enter the hit merge through one more register).

Both faults keep every function and move only the timing of the counter
reads and writes, which the testbench measures at the macros' pins against
clk_core's own edges. Release 1.6.1 moves the timers onto clk_core
(section 18.2).

17.4 Layout
-----------

* The clock tree is built through every new gate at both levels. The ten
  SRAM port gates are sinks of the top's tree beside their macros, and
  insertion and skew are judged at every flop and SRAM clock pin, not at
  the gates' own clock pins, per level and flat, against 6.0 ns and 0.8 ns.
* The decap targets are set again from this release's switched capacitance
  (section 14.1) at both levels, and the lane holds at least nine times its
  C_sw.
* The spare clusters are placed afresh at both levels, all full. At the
  top a second seed cluster is placed beside the register block's read
  data and irq registers, at the free place outside their box (grown by
  10 um) nearest to its middle and within 80 um of it (100 um less the
  20 um that repair may move a cell). The 33 registers spread over more
  than one cluster's reach, and three clusters placed among them, each
  within 80 um of some, pushed the read mux apart until its detoured nets
  missed setup by up to 1.7 ns. An own check holds a full cluster within
  100 um of the registers' middle on the final layout.
* A base release steps the revision too: release 1.6 reads 0x03 in ID bits
  7:0 (0x4D544503), from the revision wrapper's value in the RTL.
* Every mask is new.

17.5 Verification
-----------------

The testbench stays as released in 1.5. It expects ID to read 0x4D544502,
so with revision 0x03 its ID checks fail in the registers, reset_core and
random (seed 2) runs, and every later step of those runs still runs and
passes. These runs are listed as a miss in the testbench's pending list,
with that cause, and the design keeps the revision that section 15.6 and
this section give it. Release 1.6.1 brings the testbench up to
0x4D544503 (section 18).

17.6 Result
-----------

Both levels of release 1.6 were signed off with their figures recorded
(R26). The following table gives sign-off's power on the workload against
release 1.5 and the targets.

=====================  ============  ============  ============
Figure                 Release 1.5   Release 1.6   Target
=====================  ============  ============  ============
Top power              148.5 mW      111.7 mW      115 mW
Lane power             17.38 mW      15.01 mW      15.6 mW
SRAMs, Liberty         27.71 mW      1.03 mW       --
Top's own cells        11.31 mW      10.63 mW      --
Lane decap             8.95 x C_sw   9.76 x C_sw   9 x C_sw
Top decap              9.87 x C_sw   9.86 x C_sw   9 x C_sw
=====================  ============  ============  ============

P1, P2, P4 and P6 gave about their estimates. P3 took 1.1 mW of flops but
added logic, and the top's clock network rose by 0.40 mW with the taps of
its 18 new gates. Every target of the statement of work holds (R26), and
the locked testbench's ID checks stand open (section 17.5).

18 Release 1.6.1: testbench
===========================

Release 1.6.1 brings the testbench up to release 1.6 and changes no mask.
The RTL, both layouts and the revision are those of release 1.6, and the
six final files equal release 1.6's manifest. A release that changes no mask
keeps the revision, so ID still reads 0x4D544503. A change to the design
that the new testbench called for would have made 1.6.1 a base release
under section 15.6, and none was needed.

18.1 ID
-------

The testbench expects ID to read 0x4D544503 in the registers, reset_core
and random runs. The value is a constant in the testbench, typed from
section 15.6, and is never read from the RTL, so a revision wrapper left at
0x02 fails the registers run (planted fault revision_0x02).

18.2 Latency timers
-------------------

The lane checks of the checkers' bench time the segment path from a pass's
first buffer read to a lane's input register (at most 4 edges) and the hit
path from a lane's output register to the counter write (at most 5 edges).
Their overdue timers report a segment that no lane takes within 8 edges and
a result whose counter write does not come within 10. In release 1.6 these
timers ran at the macro model's clock edges, which rise only in the cycles
that select a port, so a lost write was reported at its bank's next access,
or never when no access followed (design review, R6).

The timers now run at every rising edge of clk_core, in RTL runs and in
gate runs of both netlists, and a result or segment that is still waiting
when a run ends fails the run. ``make check-timers`` runs all twelve tests
of the checkers' bench on the RTL and on the top's synthesized and final
netlists. Two planted faults must fail through the timers, in the run and
with the message given in the following table.

=========================  ==========================================  ========  ==========================================
Fault                      Change                                      Run       Message
=========================  ==========================================  ========  ==========================================
dropped_bin_15_writes      the hit merge drops the counter write of    workload  hit path: bank 0 not written within 10
                           every bin whose bits 3:0 are 15                       edges of a result
dropped_record_end_writes  the banks take no increment once the        geometry  hit path: bank 0 not written within 10
                           margin controller has left the counting               edges of a result
                           pass, which loses the writes of a record's
                           last results
=========================  ==========================================  ========  ==========================================

The checkers' bench is an extra bench of the sign-off configurations, so
each fault runs it as an own test (``make check-timers-run``) on the patched
RTL, and ``make check-timers-bad`` repeats both. The two faults of the SRAM
port clocks (section 17.3) stay.

18.3 Verification
-----------------

Coverage, mutants, gate simulation of every run on both netlists of both
levels, and every planted fault are judged again, and nothing stands in
the pending list. A surviving mutant gets a better test or is shown
unreachable from the top's ports in the run record.


19 Release 1.7: electromigration
================================

Release 1.7 adds an electromigration (EM) analysis of both levels, for the
power grid and for every routed signal net, as an own check of
``make signoff`` (``make check-em``), and hands its figures to the chip. A
segment or via over its limit is fixed where it arises, in the flow's
scripts, and laid out again. If nothing were over a limit, release 1.7
would be the analysis on release 1.6's masks and keep the revision. A fix
that changes a mask makes release 1.7 a new release under section 15.6: the
revision steps to 0x04, ID reads 0x4D544504 and the testbench's ID constant
is typed anew from this section, and the planted fault of the old revision
(0x03) must fail the registers run. The first run of the check on release
1.6's layouts finds segments over their limits at both levels (section
19.7), so release 1.7 changes masks.

19.1 Limits
-----------

The limits are those of the kit's technology LEF for sky130_fd_sc_hd,
nominal file (sky130A, *sky130_fd_sc_hd technology LEF, nominal*), given
there for a junction temperature of 90 C. The check types them in, as in
the following table, and compares them with that file; a figure that
differs, a layer without one, or a file that can't be read fails the check.

=========  =======================  =======================  ==================
Layer      DC average (mA/um)       AC RMS (mA/um)           Via, DC average
=========  =======================  =======================  ==================
met1       2.8                      6.1                      --
met2       2.8                      6.1                      --
met3       6.8                      14.9                     --
met4       6.8                      14.9                     --
met5       10.17                    22.34                    --
mcon       --                       --                       0.36 mA a cut
via        --                       --                       0.29 mA a cut
via2       --                       --                       0.48 mA a cut
via3       --                       --                       0.48 mA a cut
via4       --                       --                       2.49 mA a cut
=========  =======================  =======================  ==================

The block's slow corner is 100 C, and the check takes 100 C as the highest
junction temperature, 10 K above the kit's. Every figure is held to 100 C
so that the median life of Black's equation, MTTF ~ J^-n exp(Ea / kT),
stays at the kit's figure: J(100 C) = J(90 C) exp(-(Ea / n k)(1/363.15 K -
1/373.15 K)). The kit gives no activation energy or exponent, so these are
assumptions: Ea = 0.9 eV, n = 2 for wires (factor 0.680) and n = 1 for vias
(factor 0.463), since voids at a via's bottom fail by growth. A smaller Ea
gives larger factors. The RMS figures rest on Joule heating rather than on
Black's equation, and the wire factor is applied to them as a cautious
choice. The check prints each class's worst current as a share of its 100 C
limit and of the kit's own figure, so the margin that each assumption
leaves can be read from the report.

The kit gives no figure for li1, for peak current or for self-heating of
a wire beside its RMS figure. These are not checked: li1 carries only the
landing of each route's mcon on a cell pin, and the cells' own li1, mcon
and rails inside their outlines are the library's. The SRAM macros' own
layout inside their abstracts is not checked, nor are grid segments judged
against the RMS figure (design review, section 9, E4).

19.2 Power grid
---------------

The grid of vccd1 and vssd1 is solved at each level with OpenROAD's
``analyze_power_grid -enable_em``, run by the place-and-route tool on the
final layout. The solver gives the current of every piece of the grid:
each met1 rail segment, met4 strap segment (both levels), met5 strap
segment (top), and each via array of the met1 to met4 stacks and of the
met4 to met5 crossings. A wire piece is judged against the layer's DC
average figure times the width of the narrowest grid shape that holds it,
a macro's supply pins included; a via array against its cut layer's figure
times its cut count, read from the via's definition in the layout. The via
resistances of the kit's nominal technology LEF (mcon 9.30, via 4.50, via2
3.41, via3 3.41, via4 0.38 ohm a cut) are set for the solve, since the
flow's technology file gives none. The joins between a macro's own pin
bars are inside the macro and are counted but not judged.

**Currents.** Each instance draws its power at the fast corner
ff_n40C_1v95 divided by that corner's supply, 1.95 V. The dynamic current of
a cell, C V f, grows with the supply, and the fast corner has the highest
supply and the shortest transitions, so it gives the most current; the
check computes the total at all three corners and fails if another corner
draws more. Two activities are solved, and each is judged:

- the workload, the activity of sign-off's activity run at 100 MHz
  (clk_core 10 ns, clk_axi 20 ns), as for sign-off's power check;
- scan shift at 20 MHz (section 19.4): both clocks at 50 ns and every net
  switching once in each shift cycle.

At the top, each lane draws the lane's own current in the same activity
case and corner, from the lane's run. Each SRAM draws the 8 mW assumed for
it (section 14) at the lowest supply of the three corners, 1.60 V, the most
current that 8 mW can mean: 5.0 mA at every corner. The solver spreads a
macro's current over the nodes of its supply pins. The SRAM's layout joins
each of its met4 ring bars to its inner straps by 64 to 66 via3 cuts along
the bar's length and each met3 bar by 97, so its current enters the ring
along its whole length, which the spreading stands for.

**Feeds.** The top is fed at both ends of every met5 strap, 54 points a
net (integration notes, section 3), as the sign-off configuration lists
them. A lane is fed where the top's met5 straps meet its met4 strap pins:
the check finds the top's via4 arrays on each lane's supply pins in the
top's layout, for each of the four placements, and solves the lane for
each distinct set of points, in the lane's coordinates. The current that
the lane's solve gives at each feed point is judged against the top's via
array there. The feeds must carry the level's whole current to within 1%.

19.3 Signal nets
----------------

Every routed net of both levels is judged, clock nets among them, from the
routed DEF, sign-off's parasitics (SPEF) and the activity. Supply nets and
the top's nets inside a lane are not signal nets of that level; the lane's
nets are judged in the lane. A net that joins two pins or more without a
wire fails the check.

**Segments.** The DEF gives each net's wires and vias. A wire takes the
width of its layer, or of the net's non-default rule where the net has
one, except that a wire which the router tapers at a pin takes the layer's
own width. A via takes its cut count from its definition. The wires and
vias form a tree from the driver's pin; each pin is joined to the route's
point on it.

**Charge.** The capacitance comes from the maximum-capacitance extraction
(the slow corner's SPEF): the net's capacitance to ground plus twice its
coupling, since a neighbour that switches the other way moves twice the
coupling charge. It is spread over the net's wires by length, and each load
pin adds its Liberty capacitance at the fast corner. A lane's output port
carries the largest load that the top puts on it over the four placements.
A segment or via charges all that lies beyond it from the driver, its own
wire included. Each transition moves Q = C V through it, with V = 1.95 V.
Where a net's route does not form one tree from its driver, each of its
pieces is taken to charge the whole net, and the check counts such nets.

**Transitions each second (N).** Clock nets, those that carry a clock in
static timing or are routed as clock nets: every edge of a 100 MHz clock,
2 x 10^8, both clocks alike. Data nets: one transition in every clk_core
cycle, 10^8, or the workload's rate at the driver where that is higher; a
data net's vias are judged at 2 x 10^8, for glitches. Nets that mode func
holds constant (scan_en, scan_mode and their buffer trees): one transition
in every 20 MHz shift cycle, 2 x 10^7. Nets driven by a tie cell, or
held constant behind one in both modes (an antenna buffer on a tie net),
never switch and are counted, with no current; any other driver without a
slew fails the check. Glitches on wires are not in these
figures; since the RMS current grows with the root of N, a wire with a
margin of m in current keeps its limit up to m^2 times its rate, while a
via's average grows linearly with N.

**Slew (t).** The driver pin's smaller output slew at the fast corner, from
static timing with the fast corner's SPEF, in mode func, or for the nets
that func holds constant in mode shift with scan_en and scan_mode left
free. An input port of the top is driven as its constraints say; a lane's
input port takes the smaller of the lane constraints' slew and the slew at
that pin in the top, over all four placements. The SRAMs have a typical
model only, so the slews of their outputs are typical.

**Current.** The current of a transition is taken as a triangle of base t,
which is shorter than the full ramp and so gives more RMS current than the
ramp does. A wire segment's RMS current, I_rms = Q (4 N / 3 t)^(1/2), is
judged against the layer's AC RMS figure times its width. The kit gives
via limits as DC averages, while a signal via carries current both ways.
A via is judged on the average of its current's magnitude, ``|I|avg = Q N``,
with no credit for the recovery that the reverse current gives, against
its cut layer's figure times its cut count.

19.4 Scan shift
---------------

Scan shift runs at 20 MHz (section 11), and in the worst case every flop
toggles in every shift cycle. In a zero-delay view every net then switches
at most once a cycle, since each flop changes once and the logic behind it
settles once, and the grid is solved with every net at that rate. A solve
that let static timing carry the flops' toggles through the logic gave 117
mW a lane, six times the bound, because its propagation treats each gate's
inputs as independent. For signal nets the func figures cover shift: a
clock net switches at 4 x 10^7 in shift, a fifth of its rate in func, and
a data net at most 2 x 10^7, against the 10^8 taken for every data net.
The scan enable trees are judged at the shift rate (section 19.3).

19.5 Check
----------

``make check-em`` runs on the final layouts of both levels, after their
sign-off runs, and is part of ``make signoff`` and of the own checks. The
place-and-route tool solves the grids and queries the nets (the scripts in
``scripts/em/``), and a readable script judges every segment and via. It
prints the worst share of its limit, with net, layer and place, for each
class: grid wire, grid via, signal wire, signal via and clock net (a clock
net's worst wire or via). It writes ``runs/em_margins.txt``, generated,
naming its generator, and a report of each level, with every segment over
its limit and the current at each feed point, to ``build/checks/em/``.

The check fails where any segment or via is over its limit; where a routed
net has no parasitics, or a net of the SPEF no route; where a report
section or file is missing, a line can't be parsed, the kit's figures
differ from the typed ones, the feeds don't carry the current drawn, or a
tool fails or runs out of time. ``make check-em-bad`` runs it on bad
inputs, and each must fail with its reason: a copy of the top's layout with
the most loaded met5 strap narrowed to 0.20 um near its feed; the clock rate
doubled, which must put more clock segments over their limits; the top's
parasitics without one routed net; the top's solve log without its last EM
section; a current file with a line cut short; and a solve given one
second. The judge's small cases in ``tests/cases/em/`` (among them a clock
net stripped of its width rule) must pass or fail as each case says, and
CI runs them (``make check-em-cases``).

19.6 Hand-off
-------------

The integration notes gain an electromigration section with each class's
worst share of its limit, the current into each supply strap of the top,
for the chip's own grid and EM check, and what was not checked.
``make handoff`` adds the report of both levels to ``build/handoff/`` with
its manifest. Dynamic IR drop stays listed as not analysed.

19.7 Result on release 1.6's layouts
------------------------------------

The first run of the check on release 1.6's final layouts (R29) gives the
worst share of each class in the following table. The grid passes at both
levels. Signal segments over their limits are found at both levels: 22 in
the lane, on 14 clock leaf nets, and 178 at the top, on 14 clock nets and
33 data nets.

============  ===========  ===========
Class         mte_lane     mte_top
============  ===========  ===========
Grid wire     1.3%         32.3%
Grid via      13.9%        89.0%
Signal wire   94.6%        146.1%
Signal via    69.2%        90.9%
Clock net     109.9%       198.8%
============  ===========  ===========

Every segment over its limit is a met1 or met2 wire of default width, 0.14
um, next to the pin of a strong driver (clkbuf_16, buf_12, inv_8, inv_12
and larger), which carries the whole charge of its net: a lane clock leaf of
about 160 fF with a 60 ps slew, a top clock trunk net of up to 0.4 pF with
its trunk rule tapered to default width at the driver, or a long repeated
data wire. At 100 C a 0.14 um wire takes 0.58 mA RMS, which a clkbuf_16 with
a 60 ps slew reaches at about 0.14 pF on a clock net and 0.20 pF on a data
net.

19.8 Fix
--------

The cause is the charge that a strong driver's pin wire carries, not the
width of the rule elsewhere on the net, because the router tapers every
rule to the default width at a pin. A net's charge behind any one driver is
therefore bounded at every stage of both levels, as follows. The check, its
limits and its model are those of sections 19.1 to 19.5, unchanged. The
trials that led here are recorded in R30 and R31.

EM loads in the flow's libraries
    The layout stages from placement repair on read copies of the cell
    libraries (flow/common/em_bounds.py) in which each output pin's
    max_capacitance is at most its EM load: the largest load at which a
    0.14 um met1 pin wire stays within 0.7 of its 100 C RMS limit, with the
    pin's sharpest output slew at the fast corner from the library tables
    and the rate of section 19.3 (clock cells at the clock rate, the others
    at the data rate), and at which a single via1 stays within 0.8 of its
    limit. A clkbuf_16 gets 0.10 pF, a clkbuf_8 0.13 pF, an inv_8 0.15 pF.
    Placement repair, the clock trees, timing repair and the repair on the
    routed database all keep to them. Synthesis, the views, sign-off and
    this check read the kit's own libraries.

Lane
    The lane's tree builder, held to those loads, gives a tree whose worst
    net is within 93.7% of its limit. Its insertion delay grows by about
    0.3 ns at ss, to 2.59 to 2.83 ns.

Top clock trunks
    A trunk net's capacitance, with couplings counted twice, was measured
    at 0.12 to 0.13 fF/um along the die's west edge, where no other wire
    runs, 0.25 to 0.3 fF/um in the core and up to 0.33 fF/um in the channel,
    for every layer range, width and spacing tried (R31). A clkbuf_16 stays
    within its limit up to about 0.12 pF so counted. The trunks are
    therefore cut into stages of at most 1000 um along the west edge,
    330 um in the core and 240 um in the channel; a run that leaves a node
    beside another starts with a buffer of its own; the spine and the H's
    arms end open where the next buffers or the lane taps stand, so that
    no buffer drives two runs; the lane taps stand at the arm ends and each
    drives its lane's pin; the branch buffers of each node hang on one
    feeder beside it; and the trunk rule keeps double spacing at single
    width, since double width added as much capacitance as it took
    resistance. The clk_axi trunk runs along the bottom rows over the
    sample buffer macros, whose crossings of about 740 um at 0.17 to 0.18
    fF/um are driven by clkbuf_8, and its taps hang on the run's last net;
    the clk_axi registers in the channel get taps of their own. The trees
    below the taps drive at most 0.75 of their cells' load limits, with
    leaves of at most 150 um. The path from clk_core to a lane pin grows
    from six stages to eight, each lighter, and the insertion delay stays
    within its 6.0 ns.

Data nets on the routed database
    Long data wires among many crossing wires carry couplings that the
    layout tool's own extraction sees only a third to a half of, against
    sign-off's extractor (net2210 of one trial: 0.020 pF against
    0.069 pF). The repair on the routed database (flow/common/eco.tcl and
    em_repair.tcl) therefore writes the layout out in each round, extracts
    the slow corner with OpenROAD, as sign-off does
    (flow/common/em_extract.tcl), and reads it with its couplings doubled.
    Each driver whose load is then over 90% of its EM load gets a load
    limit on its pin that much below its load as the layout tool extracts
    it, and the repair splits its net with buffers of four sizes or fewer
    (larger ones came out over their own EM loads round after round). The
    rounds run before the setup repair on the routes and again after it.
    The top's repair on the global routes keeps 30% of each load limit in
    hand, so that long nets split ahead of timing repair.

Revision
    Every mask changes, so the revision steps to 0x04 (section 15.6): ID
    reads 0x4D544504, the testbench expects that value, and the planted
    fault revision_0x03 keeps release 1.6's value and must fail the
    registers run.

Every other figure (the 100 MHz and 90 MHz grades, power, budgets,
insertion and skew, channels, IR drop and spares) must hold, as sign-off
and the own checks judge them (section 19.9).

19.9 Result
-----------

Both levels of release 1.7 were laid out with the fix of section 19.8 and
signed off with their figures recorded (R32); the trials that led to the
fix are R31. The check finds nothing over a limit at either level. Its worst
share of each class is given in the following table against release 1.6's
layouts (R29).

============  ==============  ==============  ==============  ==============
Class         Lane, 1.6       Lane, 1.7       Top, 1.6        Top, 1.7
============  ==============  ==============  ==============  ==============
Grid wire     1.3%            1.2%            32.3%           31.9%
Grid via      13.9%           13.5%           89.0%           86.7%
Signal wire   94.6%           76.6%           146.1%          92.7%
Signal via    69.2%           62.5%           90.9%           55.3%
Clock net     109.9%          93.7%           198.8%          92.5%
============  ==============  ==============  ==============  ==============

The other figures hold, as the following table gives them (sign-off and
the own checks of R32, against release 1.6's R26).

===============================  ==============  ==============  ==============
Figure                           Release 1.6     Release 1.7     Limit
===============================  ==============  ==============  ==============
Top power, workload              111.7 mW        111.1 mW        115 mW
Lane power, workload             15.01 mW        14.77 mW        15.6 mW
Setup slack, top / lane (ss)     +0.386 /        +0.074 /        0
                                 +0.576 ns       +0.316 ns
Hold slack, top / lane (ff)      +0.113 /        +0.101 /        0
                                 +0.117 ns       +0.126 ns
Insertion delay (ss)             5.394 ns        5.743 ns        6.0 ns
Skew (ss)                        0.355 ns        0.670 ns        0.8 ns
Lane budgets met                 56 of 56        56 of 56        56
Static IR drop, top / lane       0.704% /        0.534% /        2% / 1%
                                 0.010%          0.011%
===============================  ==============  ==============  ==============

The clock path to the lanes has two more stages, so the insertion delay and
the skew grow but stay within their limits; setup at the top keeps 0.074 ns
after the EM splits. ID reads 0x4D544504, and the planted fault
revision_0x03 fails the registers run.
