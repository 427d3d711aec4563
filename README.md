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

**Release 1.3 is commit 0043634 (tag v1.3), the 100 MHz grade.** `make
signoff SIGNOFF_FLAGS=--release` on a clean clone of it (run R20, 23 min)
gave SIGNOFF PASS under the release bars of the sign-off command at both
levels, lane and top, with nothing open and every figure equal to R19's.
Every own check passed and rejected its bad input, `make handoff` built and
read back the hand-off views at the grade, and CI passed 13 of 13 checks on
the same commit.

**The block is closed at a 100 MHz grade, clk_core at 10.0 ns and clk_axi at
20.0 ns, in release 1.2's outlines, with nothing open in `signoff/pending`.**
Whole runs of the sign-off command (`signoff`) gave SIGNOFF PASS at both
levels at commit f984349 (run R19, written to `runs/signoff.csv` with
`--record`), and every own check passed and rejected its bad input. The
figures below come from R19. At 1.5 cycles a segment the engine tests 66.7
million segments a second, against 60.0 million at 90 MHz. The same layouts
meet the 90 MHz grade (11.111 and 22.222 ns) with 1.111 ns more setup slack
and the same hold (`make grade-90`, `runs/grade_90mhz.txt`).

Release 1.2's worst paths were ripple chains of full adders, which synthesis
built because the 11.111 ns clock left time for them. Synthesis now times
late paths with a derate of 1.15 against the layout's 1.05, at high effort,
and builds prefix carry networks there (run R18, the specification's section
on synthesis for the grade). The RTL and the testbench are unchanged: `tb/`
equals its locked copy. The lane keeps its 594.32 x 614.72 um outline and
the top its 2,580 x 1,720 um die. The lane's port budgets for 10 ns are 6.5 ns
for inputs and 7.0 ns for outputs, with the 0.5 ns minimum (specification,
section 11.3), and all 56 figures are met in the four placements.

Release 1.2 is commit c20c47b (tag v1.2), release 1.1 commit 34ad3a7 (tag
v1.1) and release 1.0 commit 9aec1de (tag v1.0); each still builds both
levels through top placement from its own commit (R20). The *mulgara-mte
integration notes* (in `doc/`) give the chip team the block's pins, supply
feed, clocks, resets, scan and timing. Figures name their run in the runs
table (in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock periods, func | clk_core 10.0 ns, clk_axi 20.0 ns (the locked 11.111 and 22.222 ns are the longest allowed) | met at both levels | R19 |
| Die area (goals) | lane at most 365,341 um2; top at most 5,301,600 um2 (locked) and 4,437,600 um2 (the 2,580 x 1,720 um outline) | 365,340 um2, 4,437,600 um2 | R19 |
| Setup, func, ss_100C_1v60 | slack >= 0 at 10.0 ns | lane +0.624 ns, top +0.761 ns | R19 |
| Hold, func, ff_n40C_1v95 | slack >= 0 | lane +0.118 ns, top +0.088 ns | R19 |
| Setup, shift (50 ns), ss | slack >= 0 | lane +21.94 ns, top +20.43 ns | R19 |
| Flat timing, both levels (own check) | slack >= 0 | func setup +0.417 ns (ss), hold +0.088 ns (ff) | R19 |
| 90 MHz grade, final layouts (own check) | slack >= 0 at 11.111 and 22.222 ns | lane +1.735 ns, top flat +1.528 ns setup (ss); +0.118 and +0.088 ns hold (ff) | R19 |
| SRAM paths at 10 ns (own check) | slack >= 0 | half-cycle reads +1.784 ns, writes +1.730 ns (ss) | R19 |
| Lane port budgets in all four placements (own check) | inputs 6.5 ns (rst_n 4.0), outputs 7.0 ns, minimum 0.5 ns | 56 of 56 figures met; seg_valid input 5.09 to 5.77 ns | R19 |
| Clock insertion, corner pins to any sink (own check) | at most 6.0 ns | 5.13 ns ss, 2.83 tt, 1.89 ff | R19 |
| Clock skew, both clocks, flat (own check) | at most 0.8 ns | 0.28 ns ss, 0.20 tt, 0.15 ff | R19 |
| Lane clock skew | 0.3 ns planned | 0.168 ns | R19 |
| Throughput, 16-edge mask | at most 1.5 cycles a segment | 1.4993, 66.7 million segments a second at 100 MHz | R19 (bench workload) |
| Segment and hit paths, write-back | at most 4 + 5, 1 cycle | 9 (4 and 5 in the second bench), 1 | R19, every run |
| Segment queue (formal, own check) | at most 2 segments, order kept | proven by k-induction; fails on both bad inputs | R16, CI |
| Lane size | 17,000 cells estimated, 34,000 ceiling | 18,921 (EDGE_UNITS = 3) | R19 |
| Lane utilization | -- | 54.2% (sign-off), 49.8% of the outline (floorplan check) | R19 |
| Top logic size | 12,000 cells estimated, 24,000 ceiling | 9,210 by sign-off's count (9,219 in synthesis's report) | R19 |
| Top utilization (own script) | -- | 12.5% of the core less macros and halos | R19 |
| Channels between lanes | at most 40 um | 39.56 um | R19 |
| Top units in their floorplan areas (own check) | 95% of each unit's named cells | 98.5% to 100% | R19 |
| Router violations, DRC, LVS, antenna | none | none at either level | R19 |
| Decap | 9 x switched capacitance | lane 230 pF, top 1,335 pF (target 1,217 pF) | R19 |
| Static IR drop, stated feed | lane 1%, top 2% | lane 0.010%, top 0.704% | R19 |
| Scan chains (own check) | 2 a lane, 9 at the top, within 10% | 1,045 and 1,046; 9 x 1,146 to 1,149, all shift clean; scan-mode resets reach their own domain only | R19 |
| Mutants | 85% of 30, 70% of 20 in control | lane 93.3% and 85%, top 96.7% and 90%, by the design's own bench alone | R19 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.4% and 98.7% | R19 |
| Planted review faults | each caught | 9 of 9 (3 lane, 6 top) | R19 |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so every path that touches an SRAM, and the SRAMs' power, is an
estimate.

Known weaknesses:

- Sign-off's rtl check is not a full proof at the lane: in R19, 532 of
  6,288 compare points (the edge units' left1 and other cross-product bits)
  rest on random runs of 20,000 cycles (537 in R16, 482 in R13 and R14; the
  share changes with the prover's time under load). The project's own equivalence check proves the lane's placed
  netlist equal to its RTL, and sign-off's equiv check the final netlist equal
  to the synthesized one, each in full. The top's rtl and equiv checks are
  full proofs with the scan inputs held at 0.
- The top's hold at its AXI input ports is positive by only 0.088 ns at the
  fast corner, and the tightest lane budget minimum by 0.075 ns (u_lane3,
  vtx_y[7]); neither depends on the period.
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
  slightly more pessimistic than sign-off's (lane setup +0.407 against
  +0.624 ns).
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
| `scripts/` | own checks: floorplan targets, scan shift and resets, reset X check, flat timing, clocks, interface and SRAM paths, lane budgets, timing at the 90 MHz grade; hand-off read-back and pin tables |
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
| `make flat-records path-records` | the worst paths, interface slack and lane budget tables of the last runs into `runs/` |
| `make -f ci.mk ci` | the test command: the formal queue proof and its bad inputs, bench and mutants, lane flow checks, equivalence, early sign-off, floorplan check |
| `make formal formal-bad` | the segment queue's proof (sby with Yices) and its two bad inputs |
| `make checks checks-bad` | scan shift and resets, four-state reset check, flat timing, clocks, interface and SRAM paths, lane budgets, and each on its bad input |
| `make grade-90 grade-90-bad` | the final layouts timed at 11.111 and 22.222 ns, into `runs/grade_90mhz.txt`, and the check on its bad inputs |

`.ci/run` installs what is missing and runs the test command on a fresh clone.
