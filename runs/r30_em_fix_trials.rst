R30: first trials of the EM fix
===============================

Trials of the fix that section 19.8 of the specification calls for, made in
a separate build on release 1.6's flow and netlists (commit cfdccad with
the changes below, not committed to the flow; top 3 with the judge of
41ce127, which takes a net held constant behind a tie cell as quiet). Each trial laid the level
out again, took sign-off's extraction of it (``--only parasitics``) and ran
the EM check's net judge, with release 1.6's workload activity. Timing and
the insertion delay are the layout flow's own reports, power the judge's
grid step at tt_025C_1v80 on the workload (15.0 mW for release 1.6's lane
by the same method, against sign-off's 15.01 mW). Nothing here is signed
off.

============  ==============================================  ===========  ==========================  ==================
Trial         Change                                          EM over      Timing (flow, ss / ff)      Clock at ss
============  ==============================================  ===========  ==========================  ==================
Lane, base    release 1.6                                     22 (clock    setup +0.403, hold +0.119   2.30 to 2.48 ns
                                                              110%)
Lane 1        no clkbuf_16 in the tree, root still clkbuf_16  14 (root     setup +0.429, hold +0.126   2.69 to 2.83 ns
                                                              nets 135%)
Lane 2        no clkbuf_16 at all, root clkbuf_8              21 (clock    setup +0.277, hold +0.115,  2.49 to 2.74 ns,
                                                              119%, data   power 14.8 mW               skew 0.249
                                                              102%)
Top, base     release 1.6                                     178 (199%)   setup +0.205, hold +0.124   5.14 to 5.56 ns
Top 1         with lane 2: trunk clkbuf_8 every 550 um, no    152 (clock   setup -0.003, hold +0.095   6.42 to 6.88 ns,
              clkbuf_16 in the trees, max capacitance 0.10    145%, data                               skew 0.462
              pF in the repair                                132%)
Top 2         release 1.6's lane; the trunk rule at the       118 (trunk   setup +0.211, hold +0.107   4.96 to 5.37 ns
              layers' own width and three times their         192%, data
              spacing, in place of twice both                 131%)
Top 3         as top 2, and no x12 or x16 buffers or          184 (trunk   setup +0.384, hold +0.133   5.10 to 5.50 ns
              inverters in the top's repair stage             199%, data
                                                              146%)
Top 4         as top 2, with clkbuf_16 every 550 um on the    251 (trunk   setup +0.810, hold +0.150   5.17 to 5.55 ns
              trunk                                           158%, data
                                                              152%)
============  ==============================================  ===========  ==========================  ==================

Weaker clock cells lower a net's RMS current where its slew grows with
them, but the root and mid-level nets of the lane's gated trees then carry
the load that the strong cells carried, and the count does not fall. At the
top, halving the trunk step with clkbuf_8 cut the trunk's worst from 199%
to 145% and added 1.3 ns of insertion delay, over the 6.0 ns limit, and
setup went negative. The 0.10 pF limit left data nets of 132%. A trunk at
the layers' own width and a wider spacing took 0.2 ns off the insertion
delay but only 7 points off the worst trunk net, so the trunk's charge is
mostly its taps and fringe, not its width. Leaving the x12 and x16 cells
out of the top's repair stage alone did not remove them, since synthesis
and the later stages place them too, and the count moved with the new
routing. Halving the trunk step with clkbuf_16 kept the insertion delay
and gained setup slack, but the worst trunk net stayed at 158%, and the
setup repair then used inv_16 on long data wires, 22 of which came out over
their limits. None of the trials is near a layout that passes and keeps the
other figures.

What the trials show
--------------------

With the charge and pulse of section 19.3, a 0.14 um met1 or met2 wire at a
driver's pin passes only up to about 0.13 pF behind a clkbuf_16 on a clock
net (slew near 60 ps) and about 0.2 pF on a data net. A trunk net of the
top carries up to 0.4 pF, most of it the wire of a 1,100 um upper-layer run
and the taps on it. A fix that keeps the insertion limit must cut the
charge behind each trunk driver without adding stages: narrower trunk wires
at a wider spacing (the trunk rule doubles the met5 width, which adds
capacitance and little speed on met5), taps of a smaller cell, and the taps
driven by a second buffer beside each trunk buffer, so that the trunk wire
and the taps no longer share one pin wire. In the lane, the tree's cluster
size and the root's load need a limit of their own. Each of these is to be
judged at routing with the check, with power and insertion beside it.

The pulse of section 19.3 is a triangle as long as the driver's 20 to 80%
slew. A driver that charges its load as an RC step gives 0.69 N Q^2 / t
for I_rms^2 on that slew, against the triangle's 1.33, so the check's wire
currents stand about 1.4 times above such a step. The specification keeps
the triangle as its stated bound (design review, section 9, E8); a change
of the model would need its own review before any run that it decides.

Next
----

The next layout takes every cause at once and is judged at routing with
the check. Data nets: an EM repair in the post-route ECO stage, with the
check's judge as the list of nets, which steps each driver down to the
strongest size that passes, or splits its load where timing has no room,
and routes the changed nets again. Clock trunk: runs of about 550 um of
clkbuf_16 (top 4 kept the insertion delay), with the taps at each node
driven by a buffer of their own, so that no pin wire carries both a run
and its taps. Gated trees of both levels: a cluster size and buffer
distance for which the root and mid-level nets pass, with the power of the
extra cells counted against the lane's 0.59 mW of room.
