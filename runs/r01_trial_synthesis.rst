..
   ==========================================================================
   r01_trial_synthesis.rst : edge units chosen from cell counts
   ==========================================================================

===========================================
R01 Trial synthesis and the edge unit count
===========================================

The lane was synthesized at the slow corner (ss_100C_1v60, 11.111 ns) with
EDGE_UNITS set to 1, 2 and 3 in scratch copies of the lane, by the project's
synthesis script with registers kept. The counts are given in the following
table.

============  =======  =========  ===============  ======================
EDGE_UNITS    Cells    Registers  Area (um2)       Cycles a segment (E=16)
============  =======  =========  ===============  ======================
1             6,900    1,223      67,672           4.0
2             12,048   1,657      112,779          2.0
3             18,076   2,091      162,796          1.5
============  =======  =========  ===============  ======================

Three units come nearest the planned 17,000 cells a lane (6% over), so
EDGE_UNITS is 3. The locked throughput goal of 2.0 cycles a segment stands,
since it holds for two or three units. Each edge unit holds eight 15 x 13
products and their pipeline, about 5,600 cells; the vertex table and edge
sequencer take the other 1,300.

The top's own logic synthesized to 8,507 cells (1,978 registers) with the lanes
as black boxes, against the planned 12,000. The units are small: the register
block 2,646, the margin controller 2,024, the hit merge 1,503, the segment
former 910, the AXI slave 364 and the dispatcher 154 (each synthesized alone).
The planned figure is an estimate of the plan, and nothing was added to reach
it.

Commit cb7877f; the counts at one and two units come from scratch copies of
that lane with only the default changed.
