..
   ==========================================================================
   r31_em_fix.rst : release 1.7, the EM fix laid out and judged
   ==========================================================================

===========================================
R31 Release 1.7: the EM fix, laid out
===========================================

R31 lays both levels out again with the fix of section 19.8 of the
specification and judges each step with the EM check's own parts: the
layout flow, sign-off's extraction (``signoff run --only parasitics``), the
check's net judge (``make check-em-nets``) and the own clock check
(``make check-clocks``) for insertion and skew. Each trial built both
levels from synthesis in about a minute and a half on 8 threads, in a
separate build of its own; up to three ran side by side. The check, its
limits and its model were not changed. The sign-off run that decides the
release is R32.

1 Trials
========

The following table gives the trials in the order they were made, each
with what it changed from the one before, the EM check's worst share at the
top (the lane's is given where it changed) and the figure that decided the
next step. "Flow setup" is the layout flow's own slack at ss after the repair
on the routed database; "insertion" is the own clock check's, at ss, limit
6.0 ns.

====  ===============================================  ==============================  ==============================================
No.   Change                                           EM check, top                   Outcome
====  ===============================================  ==============================  ==============================================
1     the flow's libraries hold each output pin to     15 items over: 9 trunk nets     lane passes (clock 93.7%, data 76.6%), its
      its EM load at 0.7 of the limits; release 1.6's  up to 180.5%, 3 data nets up    tree 0.3 ns deeper; insertion 5.60 ns; the
      trunk                                            to 102.6%                       trunk needs shorter stages
2     trunk stages of 400 to 600 um, a buffer at       worst trunk net 141 to 145%     insertion up to 6.69 ns by the flow's
      each node where two runs leave it                                                measure: over its limit
3     the trunk on met5 only, met4 to met5, or met3    0.2 to 0.4 fF/um in the core    the capacitance per micron is set by the
      to met5; width x1 or x2; spacing x1 to x4        in every case; 0.12 to 0.13     crossing wires, not by the rule
                                                       fF/um on the west edge
4     stages planned by charge: 1000 um on the west    3 items over (lane taps 103 to  insertion 6.18 ns, set by the clk_axi taps
      edge, 330 um in the core, open-ended spine and   104%, one channel net 101%)     behind a trunk that climbed to the channel
      arms, feeders at the nodes                                                       and came down again
5     the clk_axi trunk along the bottom rows over     two nets of a gated tree at     insertion 5.65 ns, skew 0.62 ns; the tree
      the sample buffers                               103 and 104%; data 94.8%        cells need a share of their load limits
6     data nets repaired on the routed database with   data 94 to 99%                  flow setup -0.3 to -2.6 ns: the doubled
      the whole extraction's couplings doubled                                         couplings' slews called for chains of slew
                                                                                       buffers on the register read path
7     the doubled extraction only finds the drivers    data 98.8 to 101.4%             timing holds (+0.12 ns); net2210 passes the
      and sets a load limit on their pins; timing                                      flow's judge at 0.020 pF of coupling and
      and slew on the extraction as it is                                              fails sign-off's with 0.069 pF
8     data share 0.5 at placement, or 0.5 in the       --                              placement repair -1.5 ns, the spare seed
      routed repair alone                                                              found no place, or the lane's setup -0.55 ns:
                                                                                       given up
9     the routed repair judged on OpenROAD's           data 100 to 111% on buf_6       the repair's own buf_6 splits came out over
      extraction, as sign-off's, from 90% of the EM    splits, round after round       their EM loads in every round
      load
10    splits with buffers of four sizes or fewer;      0 over: data 89.4%, clock       flow setup +0.106 ns, insertion 5.74 ns,
      channel stages of 240 um, tree cells at 0.75     92.5%                           skew 0.67 ns; sign-off: 11 pins over the
      of their limits, leaves of at most 150 um                                        0.5 ns slew limit on the splits' routes
11    slew and load repaired again after the EM and    0 over: data 92.7%, clock       sign-off's electrical and slack checks pass,
      antenna rounds, on OpenROAD's extraction         92.5%                           setup +0.059 ns; insertion 5.74 ns, skew
                                                                                       0.67 ns
====  ===============================================  ==============================  ==============================================

Trial 11 is the flow of commit a21e13b. Sign-off then found the maximum
of u_lane3/hit_valid's lane budget broken by 0.34 ns (own budget check):
two delay cells at that pin for the minimum budget had left no room for
the EM splits and slew buffers that came after them. Commit e2f7dfe keeps
1.0 ns of each output pin's maximum for those repairs, and the register
spares' bad input was corrected at 7f98691, since on the new top a second
cluster lies within reach of the registers. In trial 11 the top's repair on the
routed database found 47 drivers over 90% of their EM load in its first
round, 2 in the second and none by the fourth, and none after the setup
repair. The lane's repair found none.

2 What the trials showed
========================

* The limit is per driver: the router tapers every wire to 0.14 um at a
  pin, so a net's whole charge passes through that wire whatever rule the
  net has. A clkbuf_16 holds about 0.12 pF with couplings counted twice,
  a clkbuf_8 more, since its slower edge gives a lower RMS current for the
  same charge.
* The trunk's capacitance per micron did not fall with any layer, width or
  spacing, because it comes from the wires that cross it. Only shorter
  stages bound it, and the insertion delay holds only if those stages carry
  no extra load and no run is driven twice from one node.
* The layout tool's extraction sees a third to a half of the couplings that
  sign-off's extractor finds on long nets among many crossing wires, and
  OpenROAD's extraction gives sign-off's figures exactly on the nets
  compared, so the routed repair judges on OpenROAD's.
* A repair that splits a coupled net must use buffers whose slower edges
  keep the new pieces within their own EM loads, and its new routes must be
  checked for slew on the same extraction as sign-off's.
* Trials made on nearly the same settings moved the worst items by several
  points either way, since every change of the lane or the top's repair
  lays the top out anew. The margins that the final layout keeps (section 3)
  are those of that layout alone.

3 Final layout
==============

The following table gives the EM check's worst share of each class on the
final layouts (R32, ``make check-em``, ``runs/em_margins.txt``), against
release 1.6's (R29).

============  ==============  ==============  ==============  ==============
Class         Lane, R29       Lane, R32       Top, R29        Top, R32
============  ==============  ==============  ==============  ==============
Grid wire     1.3%            1.2%            32.3%           31.9%
Grid via      13.9%           13.5%           89.0%           86.7%
Signal wire   94.6%           76.6%           146.1%          92.7%
Signal via    69.2%           62.5%           90.9%           55.3%
Clock net     109.9%          93.7%           198.8%          92.5%
============  ==============  ==============  ==============  ==============

R32 is ``make signoff SIGNOFF_FLAGS=--record`` on that layout: both levels
SIGNOFF PASS with nothing pending, and every own check and bad input as it
must be (excerpt runs/r32_signoff.txt). The figures of the specification's
section 19.9, the release notes' section 8.4 and the README come from it.
