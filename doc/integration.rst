..
   ==========================================================================
   integration.rst : mte_top as a hard macro in the chip
   ==========================================================================

================================
mulgara-mte integration notes
================================

1 Block
=======

mte_top is handed to the chip as a hard macro of 2,580.00 x 1,720.00 um
(4.44 mm2) in sky130 with sky130_fd_sc_hd cells. It holds four copies of the
hardened lane mte_lane (594.32 x 614.72 um each) and five
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is placed in orientation N (R0);
a mirrored placement keeps every figure below but moves the pins. Signals
route on met1 to met5 inside it, and every layer is closed in its abstract.
The block is built for a 100 MHz grade: clk_core at 10.0 ns and clk_axi at
20.0 ns. The same layout meets the earlier 90 MHz grade (section 4). The
figures in this document come from the sign-off runs and own checks of run
R32, made on the layouts of release 1.7 (commit e2f7dfe, the own checks' bad
inputs at 7f98691), unless a section names another run. The timing models
of section 10.1 come from R34 (commit b4865b8), which signed the same
layouts off again with them and gave the same figures.

2 Placement and pins
====================

The pins sit on the south and west edges. The stream enters on the west edge,
the clocks and resets at the southwest corner, and the AXI, interrupt and
scan pins on the south edge east of x = 1,530 um. The pin table is given in
*mte_top pin placement*, section 1, which scripts/pin_table.tcl generates from
the final layout (``make pin-tables``). The lane's own pin table and budgets
are in section 9.

3 Power
=======

The supply pins are the met5 straps of the top's grid, 27 for each net, 1.6
um wide at a pitch of 60 um, running east to west across the core
(x = 41.86 to 2,538.28 um). vssd1 straps start at y = 96.60 um and vccd1
straps at y = 126.60 um (the lower edges of the straps centred at 97.40 and
127.40 um). The following table gives the feed that the block
requires and the static drop measured with it.

==============================  ====================================================
Item                            Value
==============================  ====================================================
Nets                            vccd1 (1.8 V), vssd1; the SRAMs use the same nets
Feed required                   both ends of every met5 strap, at x = 42.66 um and
                                x = 2,537.48 um: 54 points a net
Static IR drop, top             0.534% (9.61 mV) at the typical corner,
                                workload activity, fed at those 108 points
Static IR drop, inside a lane   0.011% (0.20 mV), fed where the
                                top's straps cross the lane's met4 straps
Limit                           3% a rail: 2% at the top, 1% in a lane
Workload power                  111.1 mW for the block, 14.77 mW a lane, at
                                100 MHz (release 1.7, R32)
SRAM power                      41.0 mW for the five macros, an estimate: 1.0 mW
                                in all from their typical Liberty at the
                                workload, with each port's clock gated, and
                                the plan's 8 mW a macro added, which also sets
                                the decap target
Decoupling inside the block     1,335 pF at the top, 236 pF in each lane
==============================  ====================================================

Release 1.6 lowers the block's workload power by clock gates alone, with
no change at its pins. The power of each group before and after is given
in the following table (sign-off's power check at tt_025C_1v80, R23 and
R21 for release 1.5, R26 for release 1.6).

==============================  ==============  ==============
Group                           Release 1.5     Release 1.6
==============================  ==============  ==============
Block                           148.5 mW        111.3 mW
Four lanes                      69.5 mW         60.0 mW
Five SRAMs, Liberty             27.7 mW         1.0 mW
Five SRAMs, assumed             40.0 mW         40.0 mW
Top's own cells                 11.3 mW         10.3 mW
Lane: clock network             3.14 mW         2.69 mW
Lane: flops                     6.08 mW         4.46 mW
Lane: logic                     8.15 mW         7.85 mW
==============================  ==============  ==============

Release 1.7 changes the clock trunks and splits long nets for EM, with
no change at the pins' function: the block draws 111.1 mW and a lane
14.77 mW on the workload (R32). Its groups were not counted again.

The drop was computed by the sign-off command with these feed points listed
in the sign-off configurations (``make supply-feeds`` keeps them in step with
the layout). A chip that can reach only one end of each strap must run the
check again with that feed.

4 Clocks
========

Both clocks enter at the southwest corner. clk_axi comes from the chip's
clock unit as clk_core divided by two, with rising edges aligned, and the
block times every path between them as synchronous. The insertion delay from
each pin to the furthest flop or macro clock pin, through both levels, and
the skew, the spread of arrival over every sink without derate, are given in
the following table for the chip's clock balancing (flat timing of the
netlists and parasitics of release 1.7, R32). The sinks are every flop and
SRAM clock pin, the SRAM ports' now behind gates; the gates' own clock pins
are not among them.

=============  ================  ==============
Corner         Insertion (ns)    Skew (ns)
=============  ================  ==============
ss_100C_1v60   5.743             0.670
tt_025C_1v80   3.159             0.418
ff_n40C_1v95   2.115             0.312
=============  ================  ==============

The limits are 6.0 ns of insertion and 0.8 ns of skew. The chip's own skew
between the two clock pins eats the slack of the paths between the clocks,
which is given in the following table at 10 and 20 ns (R32). clk_axi may
therefore arrive at most 0.22 ns before and 0.31 ns after clk_core at the
block's pins, both bound by hold at the fast corner.

====================  ============  ============  ============  ============
Paths                 Setup, ss     Hold, ss      Setup, ff     Hold, ff
====================  ============  ============  ============  ============
clk_axi to clk_core   +0.918        +0.905        +6.912        +0.220
clk_core to clk_axi   +3.328        +1.087        +7.659        +0.316
====================  ============  ============  ============  ============

Both clocks must have a 50% duty cycle: the SRAMs' read data leaves them
after the falling edge of clk_core and is registered at the next rising
edge, and each 1% of duty-cycle error takes 0.1 ns from those paths, whose
worst slack is +0.37 ns at ss (section 8).

The block was also timed at the 90 MHz grade, 11.111 and 22.222 ns, on the
same layouts and parasitics (``make grade-90``): setup +1.428 ns in the lane
and +0.928 ns flat at ss, hold +0.126 ns in the lane and +0.100 ns flat at
ff, 1.11 and 0.86 ns better in setup than at 100 MHz and the same in hold
(R32, runs/grade_90mhz.txt).

5 Resets
========

rst_core_n resets the core domain with the lanes, and rst_axi_n the AXI
slave. Both are active low and asynchronous at the pins, and each passes a
two-flop synchronizer in its own domain, so both edges reach the flops on
clock edges. The rules are given in the following table.

==========================  ======================================================
Item                        Rule
==========================  ======================================================
Minimum length              16 clk_core cycles (8 clk_axi cycles)
Clocks                      both running for the whole reset
Pin to synchronizer         5.0 ns at most, set as a maximum delay
rst_core_n alone            smp_ready and irq 0; every AXI access ends with
                            SLVERR; records, mask, registers and lanes cleared;
                            a clear of zeros (512 cycles) follows the release
rst_axi_n alone             AXI ready and valid outputs 0; an access that had
                            reached the core completes there once; the core is
                            unaffected
Scan mode (scan_mode = 1)   each reset pin drives its domain's reset directly,
                            bypassing its synchronizer
==========================  ======================================================

6 Scan
======

Every flop is a scan flop (sky130_fd_sc_hd__sdfxtp) and the clock gates are
sky130_fd_sc_hd__sdlclkp with scan_en on their test enable. In mode shift
the tester holds scan_mode and scan_en at 1 and drives both clocks at 50 ns
(20 MHz). The nine chains of release 1.7 are given in the following table,
from the stitch record of the R32 layout.

=======  ===============  ==========  ============================================
Chain    Length           Clock       Order
=======  ===============  ==========  ============================================
0 to 7   1,014 to 1,017   clk_core    117 to 121 top flops, one lane chain of 895
                                      or 896, one top flop that drives scan_out
8        1,017            both        157 clk_axi flops, the lockup latch, then 860
                                      clk_core flops
=======  ===============  ==========  ============================================

The lockup latch on chain 8 (sky130_fd_sc_hd__dlxtn_1, open while clk_axi is
low) holds the last clk_axi flop for the first clk_core flop. The test pins
are scan_en, scan_mode, scan_in[8:0] and scan_out[8:0]; scan_in and scan_out
of chain k are bit k. The shift simulation of the routed netlists passes
through every chain, and in scan mode each reset pin is seen to reset its
own domain's flops and no other.

7 Timing at the pins
====================

Port budgets count from the mean clock arrival at the block's registers, and
the drivers and loads are sky130_fd_sc_hd__buf_4 and 10 fF. The following
table gives the budgets by interface and mode with the worst setup (ss) and
hold (ff) slack at each interface's pins, measured flat on the R32 layouts
at 10 and 20 ns (``make check-ports``, runs/interface_slack.txt). The shift
row gives the block's worst shift setup over every path.

==================  ==========  ======  ==========================  =================
Interface           Clock       Mode    Budget (max; min 0.0 ns)    Setup / hold slack
==================  ==========  ======  ==========================  =================
Stream inputs       clk_core    func    4.4 ns in                   +0.633 / +0.198
smp_ready           clk_core    func    4.4 ns out                  +2.376 / +0.463
AXI inputs          clk_axi     func    11.0 ns in                  +5.546 / +0.104
AXI outputs         clk_axi     func    11.0 ns out                 +5.373 / +0.207
irq                 clk_core    func    5.5 ns out                  +2.398 / +0.148
Scan inputs         clk_core    func    5.5 ns in (scan_in[8]: 11)  +0.943 / +0.158
Scan outputs        clk_core    func    5.5 ns out                  +0.108 / +0.232
Every port          both        shift   25.0 ns in and out          +19.137 / as func
rst_core_n          --          func    5.0 ns to its synchronizer  +2.157 / --
rst_axi_n           --          func    5.0 ns to its synchronizer  +3.842 / --
==================  ==========  ======  ==========================  =================

8 SRAM models
=============

The SRAM macro has a typical-only Liberty view (TT, 1.8 V, 25 C). The block
times it at every corner with that view and a derate of 10% on its own
delays, and drops the view's 0.04 ns transition limit on address and mask
pins in favour of the 0.5 ns that the constraints set. The following figures
rest on the view and are estimates: every setup and hold slack of a path into
or out of an SRAM (the segment buffers' read data, the counter banks' reads,
increments and writes), the SRAM clock pins' share of insertion delay and
skew, the workload power of the SRAMs (8 mW a macro assumed) and with it the
top's IR drop and decap target. With those caveats, the read data of every
macro reaches its first register with at least +0.373 ns at ss in the half
cycle of 5.0 ns, and every write and address path has at least +0.073 ns
(R32, runs/interface_slack.txt).

9 Lane partition
================

9.1 Pins
--------

The lane's pins all lie on its south edge, on met2, facing the spine. The
pin table, generated from the lane's abstract by the same script, is given in
*mte_lane pin placement*, section 1.

9.2 Budgets
-----------

One set of budgets holds in all four placements. Every lane port runs
between a register of the spine and one of the lane's own registers at its
edge, within one clk_core cycle. The dispatcher's output registers and the
margin controller's vertex registers launch the segment and vertex inputs,
which the lane's input registers capture. The lane's output registers launch
seg_ready and the results. The dispatcher registers each lane's seg_ready in
one flop placed just below the lane's pin and decodes seg_valid from
registered state (specification, section 6.2), and the hit capture register
takes the results. Of the 10.0 ns cycle, less 0.35 ns of uncertainty, the
input budget gives the top 6.5 ns to deliver (4.0 ns for rst_n, whose
fan-out inside the lane needs the rest), and the output budget keeps 7.0 ns
for the top's path to its capture register, so the lane keeps 3.15 ns after
an input arrives and has 2.65 ns to launch an output; the specification
(section 11.3) derives the split. The minimum of 0.5 ns on both sides is the
hold margin that the lane was closed with. The following table gives the
budgets with the worst figure measured in place, from the flat timing of
both levels' netlists and parasitics (``make check-budgets``, run R32).

==============================  =====  ======  ========  ========  ========  ========
Ports                           Side   Budget  u_lane0   u_lane1   u_lane2   u_lane3
==============================  =====  ======  ========  ========  ========  ========
segment and vertex inputs       max       6.5     5.412     6.304     5.979     5.274
segment and vertex inputs       min       0.5     0.592     0.635     0.648     0.601
rst_n                           max       4.0     3.766     3.525     3.307     3.709
rst_n                           min       0.5     0.913     0.790     0.749     0.884
scan inputs                     max       6.0     4.115     3.676     3.935     3.848
scan inputs                     min       0.5     0.736     0.638     0.885     0.820
seg_ready and result outputs    max       7.0     5.354     5.397     5.829     6.403
seg_ready and result outputs    min       0.5     0.650     0.610     0.622     0.511
scan outputs                    max       6.5     2.639     2.715     2.720     2.910
scan outputs                    min       0.5     0.682     0.678     0.682     0.686
==============================  =====  ======  ========  ========  ========  ========

All 56 figures of the check are met: the 40 in the table and 16 in mode
shift, whose budget is 25 ns. The tightest margins are 0.011 ns on the
output minimum of u_lane3 (seg_ready), 0.092 ns on the input minimum of
u_lane0 (seg_valid) and 0.196 ns on the input maximum of u_lane1
(seg_valid). Each lane's figures count from the mean clock arrival at its
own registers, which lies between 5.210 ns (u_lane0) and 5.322 ns
(u_lane2) at ss.

10 Hand-off
===========

``make handoff`` builds the views into build/handoff/ from the final
databases and reads the netlists, parasitics and constraints of each level
back into the timer, stopping at any read error, unmatched name or net
without parasitics. The folder holds a manifest of every file. The contents
are given in the following table.

=================  ==============================================  ==========================
View               Files                                           Corners and modes
=================  ==============================================  ==========================
GDS                mte_top.gds, mte_lane.gds                       --
LEF abstract       mte_top.lef, mte_lane.lef, with one antenna     --
                   entry of each kind per pin and layer
Liberty            mte_top_CORNER.lib, mte_lane_CORNER.lib         ss_100C_1v60, tt_025C_1v80,
                                                                   ff_n40C_1v95; func
Netlist            mte_top.v, mte_lane.v; .pg.v with supplies      --
SPEF               mte_top_CORNER.spef, mte_lane_CORNER.spef       max, nominal, min rules
SDC                mte_top.MODE.sdc, mte_lane.MODE.sdc             func, shift; stand-alone,
                                                                   propagated clocks
=================  ==============================================  ==========================

The lane's abstract is the very file that the top's layout and sign-off
read, and ``make handoff`` stops if the two differ or if an abstract repeats
an antenna entry. The handed-off SDC files name no helper of the sign-off
command: each port delay refers to a register clock pin that the timer chose
after the clock tree. The SRAM macro's views come from the PDK's
sky130_sram_macros and are not part of the folder.

10.1 Timing models
------------------

Each Liberty model is written in a session of its own with only its corner
loaded, from the hand-off constraints without port drivers and derates. The
chip's derates then apply to the model's delay arcs (clock to output), which
hold the block's clock tree and output path, as they would flat. They leave
the model's setup and hold checks alone, so each check carries the block's
own variation (5% on cells and wires, 10% on the SRAMs' delays): it is timed
inside the block from a 0 ns input delay against its clock, at nominal
delays and with the derates, and its table is shifted by the difference.
The shift is found at the ideal input slew and added to every entry of the
table. The largest shift of each pin group is given in the following table
(R34, ``runs/model_check.txt``); the models handed off with release 1.7 and
earlier lack these shifts, and a chip that times the block from those must
add them.

=================================  =========================  =========================
Pins                               Setup, ss / tt / ff (ns)   Hold, ss / tt / ff (ns)
=================================  =========================  =========================
mte_top stream inputs              0.421 / 0.225 / 0.146      0.359 / 0.192 / 0.127
mte_top AXI inputs                 0.370 / 0.200 / 0.131      0.332 / 0.181 / 0.120
mte_top scan inputs                0.367 / 0.197 / 0.129      0.370 / 0.199 / 0.131
mte_top rst_core_n                 0.382 / 0.207 / 0.137      --
mte_top rst_axi_n                  0.279 / 0.151 / 0.099      --
mte_lane segment, vertex inputs    0.209 / 0.113 / 0.071      0.146 / 0.078 / 0.052
mte_lane rst_n                     0.233 / 0.121 / 0.079      0.147 / 0.080 / 0.052
mte_lane scan inputs               0.137 / 0.073 / 0.048      0.138 / 0.075 / 0.050
=================================  =========================  =========================

``make handoff`` times every port of each level at each corner through its
model and flat, from the hand-off netlist and parasitics, with the same
constraints: the hand-off's, with every port delay set to 0 ns against its
clock and no port drivers. It stops where a check at a pin is more
optimistic through the model than flat by over 0.0001 ns (the rounding of
the tables and slacks), or is timed in one of the two only. On the hand-off
of R34 no check is, at any pin of either level and corner; the outputs'
delay arcs read up to 0.006 ns pessimistic through the model.

The models give each reset pin a setup check against its domain's clock,
which holds the block's clock tree, and no hold check. The block's own
constraint on these pins, 5.0 ns to the synchronizer with the clock's
latency ignored (section 7), cannot be carried by a model: a chip that puts
that constraint on the model's reset pins reads a slack too high by nearly
the insertion delay (5.1 ns at ss and 1.8 ns at ff, R34), and must time those
pins against their clock or take the figures of section 7.

11 Spare cells and revision
===========================

Both levels carry clusters of spare cells for functional fixes in metal
alone (specification, section 15). Their instance names begin with
``spare_``. Their inputs are tied, their outputs are open, and their flops
are clock sinks of the block's own trees with no data path, so they add no
timing path at the block's pins and need no constraint or exception in the
chip's timing. The hand-off netlists, GDS, parasitics and the lane's
abstract and Liberty views all describe the layouts with their spares.
The spare cells are not in any scan chain, so a chip-level check that every
flop is scanned must pass them by name. In release 1.5 two spare flops
served as registers in chain 8; release 1.6 has the registers of its RTL
instead, and every spare is unused.

The ID register (address 0x0000) reads 0x4D5445 in bits 31:8 and the layout
revision in bits 7:0. Release 1.4 reads 0x4D544501. Each metal-only release
of the block steps the revision by a change of its tie cells in the same
metal layers as the fix, so software and production test can tell the
layouts apart by reading ID after reset, with no other register or port
involved. A release that changes the base layers keeps the revision's place
in the register but is a new release of the block with its own number.

Release 1.5 is such a metal-only release of the top (specification, section
16). It adds IRQ_STATUS.OVERFLOW and CTRL.IRQ_OVERFLOW_EN from spare cells
and reads ID as 0x4D544502. The lane is release 1.4's, byte for byte, with
the same abstract, Liberty views and budgets. The masks that change from
release 1.4 are given in the following table. Every other layer, the base
layers and met5 among them, is release 1.4's.

=========================  =====================================================
Masks                      Change
=========================  =====================================================
li1                        landings of new contacts on the pins of used spares
                           and of the revision's tie cells
mcon, met1, via, met2,     new and removed wire of the 77 changed nets
via2, met3
via3, met4                 one net's segment removed, nothing added
=========================  =====================================================

Software reads ID bits 7:0 to tell the releases apart. On revision 0x01
IRQ_STATUS bit 2 and CTRL bit 3 read 0 and writes to them are dropped, so a
driver that enables the overflow interrupt on 0x02 and polls ERRORS on 0x01
serves both.

Release 1.6 is a base release: both levels are laid out anew from the RTL,
every mask is new, and ID reads 0x4D544503 (revision 0x03). Its function,
pins and registers are those of release 1.5, and its pins lie where the
pin tables give them, some of them moved along their edges. Its spare
clusters are placed afresh and all full, 31 in each lane and 22 at the top,
one of them beside the register block's read data and irq registers,
61.7 um from their middle (R26). The spare flops are in no chain.

Release 1.6.1 changes only the block's testbench and verification. It has
release 1.6's masks, whose six final files it reproduces byte for byte, and
reads ID 0x4D544503 (revision 0x03), so release 1.6's figures (R26) hold
for it (R28); the figures of these notes are release 1.7's.

Release 1.7 is a base release again: both levels are laid out anew with the
EM fix (section 13), every mask is new, and ID reads 0x4D544504 (revision
0x04). Its function, pins and registers are those of release 1.6, and its
pins lie where the pin tables give them, some of the stream pins moved
along the west edge by up to 16 um. Its spare clusters are placed afresh
and all full, 31 in each lane and 24 at the top, one of them beside the
register block's read data and irq registers, 83.1 um from their middle
(R32). The spare flops are in no chain.

12 Known limits
===============

* Timing and power through the SRAMs are estimates (section 8).
* Each SRAM port's clock runs only in the cycles that select it, the cycle
  after and reset (specification, section 17.3). A chip test that clocks the
  macros directly must keep the block's own clock path or hold scan_en high.
* Hold at the top's irq output is positive by only 0.148 ns and at the AXI
  outputs by 0.207 ns (R32) at the fast corner, with a minimum delay of
  0 ns.
  A chip whose capture registers see them faster than its clock pins must
  add delay.
* The decap targets rest on a gate-capacitance estimate of the kit's decap
  cells (8.3 fF/um2), not on a characterised figure.
* The IR drop assumes the feed of section 3 and static currents; dynamic
  drop was not analysed.
* The EM figures of section 13 assume 100 C as the highest junction
  temperature, which the chip must confirm. The worst signal and clock
  nets keep 7 to 8% of their limits, the top's worst grid via 13%.
* EM is not checked on li1, for peak current, for self-heating beyond the
  RMS figure, for the grid against the RMS figure, or inside the SRAM
  macros; the SRAMs' output slews come from their typical model only.
* The handed-off parasitics come from the timer's own extraction with the
  kit's rules, which reads slightly more pessimistic than sign-off's (lane
  setup +0.403 ns against +0.576 ns, R26 and R27).
* The models' checks carry the block's variation at the ideal input slew
  (section 10.1). The model check times the pins from ideal edges, as the
  models are written: with the hand-off's buf_4 driving the clock pin, the
  model's single pin capacitance put the lane's clock edge 9 ps away from the
  flat clock net's (R34), so a chip's own clock driver may move the
  figures by that much.

13 Electromigration
===================

Both levels are checked for electromigration against the kit's figures for
sky130_fd_sc_hd (nominal technology LEF, Tj = 90 C), held to 100 C as the
specification's section 19 says: wires at 0.680 of the kit's figure and
vias at 0.463. The grid is solved at ff_n40C_1v95 and 1.95 V for the workload
at 100 MHz and for scan shift at 20 MHz with every net switching once a
cycle, each lane drawing its own current and each SRAM 5.0 mA. Signal nets
are judged for RMS current in wires and average current in vias, with the
slow corner's capacitance, coupling counted twice and the fast corner's
slews. The worst share of each class's limit on release 1.7's layouts is
given in the following table (R32, ``runs/em_margins.txt``), with release
1.6's (R29) beside it.

============  ===========  ===========  ===========  ==========================================
Class         mte_lane     mte_top      Top, 1.6     Worst item at the top
============  ===========  ===========  ===========  ==========================================
Grid wire     1.2%         31.9%        32.3%        vssd1 met1 rail, 0.29 mA, scan shift
Grid via      13.5%        86.7%        89.0%        vccd1 via4, one cut, 1.00 mA, scan shift
Signal wire   76.6%        92.7%        146.1%       net14736 met1 0.14 um, 0.54 mA RMS
Signal via    62.5%        55.3%        90.9%        net14736 via, 0.074 mA average
Clock net     93.7%        92.5%        198.8%       clk_axi_root_net met2 0.14 um,
                                                     0.54 mA RMS
============  ===========  ===========  ===========  ==========================================

Nothing is over a limit at either level. Release 1.6's layouts had 22 lane
and 178 top signal segments over their limits, each a 0.14 um wire at a
strong driver's pin; release 1.7 bounds the charge behind every driver
(specification, section 19.8), which changes every mask.

The current into each of the top's met5 supply straps, at its west and east
feeds, is given in ``runs/em_straps.txt`` for the chip's own grid and EM
check. With the feed of section 3, no strap takes more than 3.63 mA (scan
shift) or 3.15 mA (workload), and the block draws 74.6 mA a net in scan
shift and 65.5 mA in the workload, at 1.95 V. A chip that feeds one end of
each strap only must run the grid check again, since the current near that
end then about doubles. The EM report of both levels is handed off in
build/handoff/em/.
