..
   ==========================================================================
   r08_floorplan_study.rst : top units fenced to the planned areas
   ==========================================================================

=====================================
R08 Floorplan study of the top units
=====================================

The built top (R05) left its units free, and timing-driven placement drew the
register block, the AXI slave and most of the margin controller into the
south-east, away from the spine that the plan gave the controller. The study
fenced each unit to an area by a hierarchy query at global placement
(flow/mte_top/unit_regions.tcl, ``make top-place FENCES=1``). Synthesis keeps
module names on registers and clock gates only, so each gate between them
joins the unit whose registers its output cone loads most, and repair and
clock buffers join the region within 30 um of which they were put, ahead of
every legalization. Both layouts used the lane views of R05, at commit
698dc29 with the study's scripts in the working tree.

Three fenced variants were tried in turn:

* As planned (controller in the spine, former in the west column, counter
  read data and increment logic in the channel, register block in the
  south-east). Placement lost 4.1 ns: the former's replay logic, which takes
  seg_ready through the dispatcher, sat in the west column, and buffers put
  just outside the spine were legalized up to 2.4 mm away. With the replay
  logic moved to the spine and buffers joined to nearby regions, placement
  came to -0.02 ns, but global routing overflowed where 1,108 nets from the
  register block to the controller crossed the counter row beside u_cnt2.
* Register block in the spine as well: 739 nets between the channel and the
  spine overflowed the gap between u_cnt0 and u_cnt1, since each counter's
  read port faces the channel and its write port the spine.
* Hit merge in the spine as well (variant E): routed globally, with -0.35 ns
  on scan_en paths at global route.

Variant E and the free placement were compared with
scripts/top_path_groups.tcl at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold),
as the following table shows (slack in ns).

===========================  ================  ================  ================  ================
Figure                       Free, placed      Fenced, placed    Free, tree        Fenced, tree
===========================  ================  ================  ================  ================
Segment broadcast setup      +2.865            +2.595            +2.603            +1.790
Hit return setup             +1.712            +1.478            +1.157            +1.033
Counter write setup          +2.096            +2.654            +1.562            +1.730
Worst setup                  +1.345            +1.116            +0.928            +0.382
Worst hold (ff after tree)   --                --                +0.099            +0.099
Wire length, HPWL (mm)       927.7             1116.1            922.1             1111.0
Clock insertion, ss (ns)     --                --                4.622 to 4.876    4.783 to 5.036
Clock skew, ss / ff (ns)     --                --                0.253 / 0.211     0.253 / 0.209
===========================  ================  ================  ================  ================

Only the counter writes gained from the fences. The free placement is kept,
and section 13 of the specification now describes it. The floorplan check in
CI holds each unit's named cells to the areas where they are built (at least
95% of their area; all are at 100% on the current layout) and fails on a
table that claims the register block for the west column.
