..
   ==========================================================================
   r02_placement.rst : both levels placed at 11.111 ns
   ==========================================================================

=====================================
R02 Placement of the lane and the top
=====================================

Both levels were taken through floorplan, power grid, scan flop swap, global
placement, timing repair and legal placement at commit cb7877f, with clocks
ideal (0.25 ns transition), scan flops and clock gates in, 5% OCV and 0.35 ns
setup uncertainty at ss_100C_1v60, and wires estimated from the placement.
The top used the lane's views written from this placed lane.

==========  ==============  =========  ======  ===========  ===================
Level       Cells (synth)   WNS (ns)   TNS     Utilization  Die (um)
==========  ==============  =========  ======  ===========  ===================
mte_lane    18,076          +0.263     0       53%          594.32 x 614.72
mte_top     8,507           +1.625     0       63%          2,820 x 1,880
==========  ==============  =========  ======  ===========  ===================

Both levels are within the 5% target (-0.56 ns) with room to spare. The five
worst lane paths all lie in the edge units' product stage, for example

    g_unit[2].u_edge_unit.start_y[0] -> g_unit[2].u_edge_unit.edge_dy[11]   +0.263
    g_unit[1].u_edge_unit.direction_x[1] -> g_unit[1].u_edge_unit.right3[21] +0.403
    g_unit[0].u_edge_unit.edge_dy[8] -> g_unit[0].u_edge_unit.right1[23]     +0.455

Before the margin controller's scaling multiply was split over two stages and
its PERF sum given a cycle of its own, synthesis showed the PERF accumulation
at -2.27 ns before repair; the placed top's worst clk_core path is now +1.625
ns, and the reset pins' bounded paths have 3.1 ns or more to spare.

Not checked here: hold, the clock tree and routing, which the next runs add.
The top's unit regions are not fenced yet, so the margin controller sits near
the register block rather than in the spine.
