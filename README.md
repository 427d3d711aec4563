# mulgara-mte

mulgara-mte is a four-lane mask-margin hit-test engine for a real-time
serial-data oscilloscope ASIC, in sky130 (sky130_fd_sc_hd cells and five
sky130_sram_2kbyte_1rw1r_32x512_8 macros) at 100 MHz. Acquisition records
arrive on a valid/ready stream and are stored in ping-pong segment buffers.
Every pair of consecutive samples forms a screen segment, and four hardened
lanes test each segment against a mask of up to three polygons. Hits are
counted per region and time bin in three counter memories, and a margin
controller searches, in seven more replays of the record, for the largest mask
scale at which the record has no hit. An AXI4-Lite slave on a half-rate clock
loads the mask and reads the counters. The lane (`mte_lane`) is hardened once
and placed four times in the top (`mte_top`).

![Routed top at 100 MHz: four lanes in the north row, the spine, three counter banks centred under them, two segment buffers and the AXI cluster along the south edge](runs/mte_top_route.png)

## Status

**Release 1.4 is commit 407b374 (tag v1.4): the 100 MHz grade with spare
cells and a metal-programmable revision in both levels, the base for
metal-only ECOs.** `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
it (run R22, 21 min) gave SIGNOFF PASS under the release bars at both
levels, with every figure equal to R21's and no sign-off check open. Every
own check passed and rejected its bad inputs, `make handoff` built and read
back the views with the spares, `make rebuild TAG=v1.4` rebuilt both levels'
final DEF, GDS and netlists byte for byte equal to the release manifest, and
CI passed 13 of 13 checks on the same commit. One own target is missed, the
lane's decap, 0.55% under its rule, which stands in `signoff/pending`
(below).

Both levels carry clusters of spare cells (strength 2 logic gates, inverters
and buffers, a mux2, scan flops of the design's kind, diodes and tie cells)
placed by query where the logic is: 31 clusters in the lane, every logic cell
within 100 um (Manhattan) of one, and 22 at the top within 200 um. Their
inputs are tied, their outputs open and their flops on the clock tree, and
they are counted apart from the design's cells in every figure below. They
take 2.44% and 2.62% of the levels' cell area, above the 1 to 2% that
such plans usually aim at, because the distances are set by the slew of the
weakest spare gate (the specification's section on spare cells). The ID
register's revision field (bits 7:0, 0x01) comes from eight tie cells, one a
bit, so one change in metal steps it; ID still reads 0x4D544501. The
testbench is unchanged and equals its locked copy. The figures below come
from R21 (commit 2fcacc1, written to `runs/signoff.csv` with `--record`) unless
a row names another run.

Release 1.3 is commit 0043634 (tag v1.3), release 1.2 commit c20c47b (tag
v1.2), release 1.1 commit 34ad3a7 (tag v1.1) and release 1.0 commit 9aec1de
(tag v1.0); each still builds both levels through top placement from its own
commit (`make rebuild TAG=... REBUILD_GOALS="lane top-place"
REBUILD_COMPARE=no`, R22). The *mulgara-mte integration notes* (in `doc/`)
give the chip team the block's pins, supply feed, clocks, resets, scan,
timing and how to read the revision. Figures name their run in the runs
table (in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock periods, func | clk_core 10.0 ns, clk_axi 20.0 ns (the locked 11.111 and 22.222 ns are the longest allowed) | met at both levels | R21 |
| Die area (goals) | lane at most 365,341 um2; top at most 5,301,600 um2 (locked) and 4,437,600 um2 (the 2,580 x 1,720 um outline) | 365,340 um2, 4,437,600 um2 | R21 |
| Setup, func, ss_100C_1v60 | slack >= 0 at 10.0 ns | lane +0.664 ns, top +0.897 ns | R21 |
| Hold, func, ff_n40C_1v95 | slack >= 0 | lane +0.132 ns, top +0.084 ns | R21 |
| Setup, shift (50 ns), ss | slack >= 0 | lane +21.99 ns, top +20.50 ns | R21 |
| Flat timing, both levels (own check) | slack >= 0 | func setup +0.661 ns (ss), hold +0.084 ns (ff) | R21 |
| 90 MHz grade, final layouts (own check) | slack >= 0 at 11.111 and 22.222 ns | lane +1.772 ns, top flat +1.772 ns setup (ss); +0.132 and +0.084 ns hold (ff) | R21 |
| SRAM paths at 10 ns (own check) | slack >= 0 | half-cycle reads +1.757 ns, writes +1.074 ns (ss) | R21 |
| Lane port budgets in all four placements (own check) | inputs 6.5 ns (rst_n 4.0), outputs 7.0 ns, minimum 0.5 ns | 56 of 56 figures met; seg_valid input 5.51 to 6.03 ns, tightest minimum margin 0.067 ns | R21 |
| Clock insertion, corner pins to any sink (own check) | at most 6.0 ns | 5.19 ns ss, 2.86 tt, 1.91 ff | R21 |
| Clock skew, both clocks, flat (own check) | at most 0.8 ns | 0.35 ns ss, 0.29 tt, 0.23 ff | R21 |
| Lane clock skew | 0.3 ns planned | 0.151 ns | R21 |
| Throughput, 16-edge mask | at most 1.5 cycles a segment | 1.4993, 66.7 million segments a second at 100 MHz | R21 (bench workload) |
| Segment and hit paths, write-back | at most 4 + 5, 1 cycle | 9 (4 and 5 in the second bench), 1 | R21, every run |
| Segment queue (formal, own check) | at most 2 segments, order kept | proven by k-induction; fails on both bad inputs | R16, CI |
| Lane size | 17,000 cells estimated, 34,000 ceiling | 18,921 (EDGE_UNITS = 3), and 651 spare cells apart | R21 |
| Lane utilization | -- | 55.7% (sign-off, spares included) | R21 |
| Top logic size | 12,000 cells estimated, 24,000 ceiling | 8,862 by sign-off's count, and 506 spare cells apart | R21 |
| Spare clusters (own check) | every logic cell within 100 um (lane) and 200 um (top) of a full cluster; mix, ties, open outputs, clocks, no chain | lane 31 clusters, 92.7 um; top 22 clusters, 172.0 um; revision 0x01 | R21 |
| Channels between lanes | at most 40 um | 39.56 um | R21 |
| Top units in their floorplan areas (own check) | 95% of each unit's named cells | 100% each | R21 |
| Router violations, DRC, LVS, antenna | none | none at either level | R21 |
| Decap | 9 x switched capacitance | lane 236 pF, 8.95 times its 26.4 pF switched (**miss**, 0.55% under, listed below); top 1,335 pF (target 1,219 pF) | R21 |
| Static IR drop, stated feed | lane 1%, top 2% | lane 0.011%, top 0.704% | R21 |
| Scan chains (own check) | 2 a lane, 9 at the top, within 10% | 1,045 and 1,046; 9 x 1,146 to 1,149, all shift clean; scan-mode resets reach their own domain only | R21 |
| Mutants | 85% of 30, 70% of 20 in control | lane 93.3% and 90%, top 96.7% and 90%, by the design's own bench alone | R21 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.4% and 98.7% | R21 |
| Planted review faults | each caught | 9 of 9 (3 lane, 6 top) | R21 |
| Rebuild of the release | final DEF, GDS and netlists of both levels equal to the manifest | all six files equal | R22 |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so every path that touches an SRAM, and the SRAMs' power, is an
estimate.

Known weaknesses:

- Sign-off's rtl check is not a full proof at the lane: in R21, 532 of
  6,288 compare points (the edge units' left1 and other cross-product bits)
  rest on random runs of 20,000 cycles (537 in R16, 482 in R13 and R14; the
  share changes with the prover's time under load). The project's own equivalence check proves the lane's placed
  netlist equal to its RTL, and sign-off's equiv check the final netlist equal
  to the synthesized one, each in full. The top's rtl and equiv checks are
  full proofs with the scan inputs held at 0.
- The top's hold at its AXI input ports is positive by only +0.084 ns at the
  fast corner, and the tightest lane budget minimum by 0.067 ns (u_lane3, seg_y0[6]); neither
  depends on the period.
- The grade rests on synthesis settings, not on RTL: the late derate of
  1.15 was chosen from five trial settings laid out once each (R18), and
  each trial was judged by the layout tool's figures after routing, not by
  sign-off.
- SRAM pins driven from beyond the far side of their macro get a buffer
  beside the pin, found by query after repair; the rule was found on R18's
  and R19's first layouts, where such nets broke the antenna rule in the GDS
  while the layout tool's own antenna check passed them.
- The top's units are not fenced: fenced to the planned areas they lost
  0.55 ns of setup and added 20% of wire (R08), so the specification
  describes the placement as built and the floorplan check holds it. The
  dispatcher's segment register and the hit capture and result registers are
  held at the lane row's middle during placement only.
- Some mutants survive, each argued in the bench records to change no port
  under stimulus that the specification allows (R13, R16, R19). The former's queue
  write mutant is shown unreachable by the formal queue proof; the locked
  bench cannot be given a test for it.
- The design's own bench may not bind into the design, so it times the
  fixed paths at the SRAM macros' pins, where the segment and hit paths
  show only together (9 edges). The checkers bound to the lanes' ports,
  which split them into 4 and 5, run as a second bench, which counts for
  coverage and mutants but not at a release or in gate simulation.
- No run catches the dispatcher's drop of its segment one cycle after a
  stop, nor its drain term in the margin controller, whose effects no port
  shows (design review, D2 and D4).
- The formal queue proof models the lanes from the specification's rule and
  the margin controller by assumptions, not their RTL.
- The decap targets use an estimate of the decap cells' gate capacitance;
  the IR drop is static only.
- The hand-off parasitics come from the layout tool's extraction, which reads
  more pessimistic than sign-off's (lane setup +0.419 against +0.664 ns,
  R21).
- The review of the spare and revision plan was held while clusters of the
  drafted mix were already laid out through routing as a trial, so it did
  not come before the first layout with spares; none of those layouts was
  signed off or kept (design review, section 6).
- The spares take 2.44% of the lane's and 2.62% of the top's cell
  area, above the 1 to 2% aimed at, since the distances follow from the
  slew limit of the weakest spare gate at strength 2.
- The metal-only ECO procedure (specification, section on spare cells) has
  not been tried on this release, since no ECO is made in it. A fix whose
  source is a strength 1 and-or-invert gate more than 55 to 65 um from its
  cluster meets the slew limit only through a spare buffer. A lane fix that
  needs a new signal from the top is out of reach, since the lane has no
  spare ports.
- Miss: the lane's decap is 236 pF, 8.95 times the 26.4 pF that the built
  lane switches, 0.55% under the nine times of the specification's
  decoupling rule (a drop of 10.05% against 10%). The target was set from
  a first layout with spares (8.46 mW); a layout at 240 pF moved the top so
  that two clk_axi leaf buffers broke the 0.5 ns clock slew limit, and it
  was not kept (R21).
- Stepping the revision changes two masks (mcon and met1) at its tie cells.
- The top's cluster plan keeps 20 um back for cells that later repair
  moves, from one layout's figures (R21); a later layout that moves cells
  further fails the spare check rather than passing unseen.
- Placed timing varies from one layout to the next by a few tenths of a ns
  (the top's flow figure moved between -0.01 and +0.83 ns over the trial
  layouts of R21), so the slack figures belong to this layout only.
- The testbench runs at its own default period of 11.111 ns; it is cycle
  based, and its locked copy was not changed for the new grade.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model and testbench; `tb/models/` the SRAM simulation model |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, one Tcl script a stage |
| `tools/` | the tool layer: make include, synthesis script, tool notes and versions |
| `scripts/` | own checks: floorplan targets, scan shift and resets, reset X check, flat timing, clocks, interface and SRAM paths, lane budgets, timing at the 90 MHz grade, spare clusters; hand-off read-back, pin tables and the spare picture |
| `signoff/` | sign-off configuration and locked limits, `pending` |
| `doc/` | specification, interface description, design review, integration notes, pin tables |
| `runs/` | runs table, run records, layout pictures |
| `tests/cases/` | test inputs, including bad inputs that each own check must reject |

## Building and testing

The build needs the sign-off command `signoff`, the sky130A kit in
`$PDK_ROOT`, the open flow scripts' sky130hd platform in `$FLOW_HOME`,
OpenROAD, KLayout, Verilator, Python 3, and sby with Yices for the formal
proof, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names.

| Command | Does |
|---|---|
| `make all` | both levels to GDS into `build/`, with decaps and the post-route ECO stage, and the lane's views |
| `make signoff` | `make all`, the supply feed points, the sign-off command on the lane and the top, then the own checks and their bad inputs; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars against them |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF and stand-alone SDC of both levels into `build/handoff/`, read back into the timer |
| `make pin-tables` | the pin tables of both levels in `doc/` |
| `make flat-records path-records spare-records` | the worst paths, interface slack, lane budget and spare tables of the last runs into `runs/` |
| `make -f ci.mk ci` | the test command: the formal queue proof and its bad inputs, bench and mutants, lane flow checks, equivalence, early sign-off, floorplan check |
| `make formal formal-bad` | the segment queue's proof (sby with Yices) and its two bad inputs |
| `make checks checks-bad` | scan shift and resets, four-state reset check, flat timing, clocks, interface and SRAM paths, lane budgets, spare clusters, and each on its bad input |
| `make manifest` | the release manifest of both levels' final layouts, into `runs/release_manifest.txt` |
| `make rebuild TAG=v1.4` | a tagged release's layouts rebuilt from its own files in `build/rebuild/`, compared with its manifest; `rebuild-bad` shows a changed checksum failing |
| `make grade-90 grade-90-bad` | the final layouts timed at 11.111 and 22.222 ns, into `runs/grade_90mhz.txt`, and the check on its bad inputs |

`.ci/run` installs what is missing and runs the test command on a fresh clone.
