..
   ==========================================================================
   r15_floorplan_study.rst : counter row arrangements in the new outline
   ==========================================================================

===============================================
R15 Counter row arrangements in the new outline
===============================================

The top's outline shrinks from 2,820 x 1,880 um to 2,580 x 1,720 um (3:2,
4.44 mm2), in which the lane row sets the width and the buffer row stands
on the south edge (specification, section 13). The counter row can lie
anywhere along its 2,496 um, so three positions were laid out from the same
netlist (commit 75fdc2c, the two-slot queue) through detailed routing and the
post-route repair: over the buffers (58.74 um from the core's west edge),
centred under the lane row, and 58.74 um from the core's east edge. Each ran
in a copy of the project with the floorplan script of commit 223e00b and the
row's position given to it, at 4 threads. The review's fixes (design review,
F1, F4 and F6) were in all three.

1 Results
=========

The following table gives the layout tool's figures at ss_100C_1v60
(hold at ff_n40C_1v95). Overflow is counted above the router's adjusted
capacity; every arrangement kept free tracks, and none had a violation
after detailed routing or after the repair.

==================  =============  ========  ========  =========  ==============  ========  ==============
Counter row         Overflow       Setup     Hold      Wire       Latest top      Setup     Latest top
                    (edges,        at GR     at GR     routed     clock sink at   after     clock sink
                    tracks)        (ns)      (ns)      (m)        GR, skew (ns)   ECO (ns)  routed (ns)
==================  =============  ========  ========  =========  ==============  ========  ==============
Over the buffers    2,371, 3,853   +1.199    +0.113    1.108      5.222, 0.362    +0.484    5.644
Centred             2,608, 3,950   +0.996    +0.106    1.083      4.920, 0.333    +0.968    5.352
Against east edge   2,632, 5,270   +1.004    +0.101    1.098      4.970, 0.253    +0.912    5.383
Release 1.1 (R13)   --             +1.276    +0.106    1.089      4.983, 0.253    +1.239    5.347
==================  =============  ========  ========  =========  ==============  ========  ==============

The congestion lies in the channel above the buffers in every arrangement,
where the former's write and read data, the counter read data and the
clock's channel branch share 80 um (most crowded cells at x 800 to 1,100,
capacity 16 against a demand of up to 26). Against the east edge, the
first counter gap moves over the middle of u_sbuf1 and the vertical
demand at x 1,000 to 1,100 is the highest of the three.

Over the buffers, the worst path after the repair ran from u_lane1's hit
outputs to the capture register (+0.484 ns): the repair's 70 slew and load
misses on new routes added buffers there. The centred row's worst path
after the repair runs from the register block's centre into the margin
controller's offset (+0.968 ns), and the east row's through the scaling
adders (+0.912 ns), the release's worst path.

2 Choice
========

The centred row is built: it has the least wire, the earliest top clock at
global route and the most slack after the repair, and its overflow above
the adjusted capacity is within 3% of the least. The other two were not
kept in the repository.

3 Not checked
=============

The study ran no sign-off check and no lane budget check; those ran on the
built layout (R16). Clock figures here are the flow's own (top sinks only,
without the lanes' trees).
