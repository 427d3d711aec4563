# mulgara-mte

mulgara-mte is a four-lane mask-margin hit-test engine for a real-time
serial-data oscilloscope ASIC, in sky130 (sky130_fd_sc_hd cells and five
sky130_sram_2kbyte_1rw1r_32x512_8 macros) at 90 MHz. Acquisition records
arrive on a valid/ready stream and are stored in ping-pong segment buffers.
Every pair of consecutive samples forms a screen segment, and four hardened
lanes test each segment against a mask of up to three polygons. Hits are
counted per region and time bin in three counter memories, and a margin
controller searches, in seven more replays of the record, for the largest mask
scale at which the record has no hit. An AXI4-Lite slave on a half-rate clock
loads the mask and reads the counters. The lane (`mte_lane`) is hardened once
and placed four times in the top (`mte_top`).

![Routed top: four lanes in the north row, the spine, three counter banks, two segment buffers](runs/mte_top_route.png)

## Status

**Release 1.1 is commit 34ad3a7.** `make signoff SIGNOFF_FLAGS=--release`
on a clean clone of it (run R14, 24 min) gave SIGNOFF PASS under the release
bars of the sign-off command at both levels, lane and top, with nothing
open. Every own check passed and rejected its bad input, `make handoff`
built and read back the hand-off views, and CI passed 11 of 11 checks on the
same commit. Release 1.0 is commit 9aec1de (tag v1.0) and still builds from
that commit.

**Every target is met, and nothing is open in `signoff/pending`.** The
lanes' `seg_ready` is now registered in the top, which closed the last open
target of release 1.0, the lane port budgets in all four placements (the
lane budget check had failed there in runs R10 to R12). The RTL freeze was
lifted for that change alone. Whole runs of the sign-off command
(`signoff`) gave SIGNOFF PASS at both levels with the planted faults of
every serious review finding caught, and every own check passed and
rejected its bad input (run R13). The figures below come from R13: the
lane's from commit 54a4f2d, the top's from commit 983307b. R14 repeated
every one of them on the release commit. The outline is fixed at 2,820 x 1,880 um and is a
goal of the locked limits. The *mulgara-mte integration notes* (in `doc/`)
give the chip team the block's pins, supply feed, clocks, resets, scan and
timing. Figures name their run in the runs table (in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | slack >= 0 at 11.111 ns | lane +0.515 ns, top +1.318 ns | R13 |
| Hold, func, ff_n40C_1v95 | slack >= 0 | lane +0.115 ns, top +0.091 ns | R13 |
| Setup, shift (50 ns), ss | slack >= 0 | lane +21.42 ns, top +19.88 ns | R13 |
| Flat timing, both levels (own check) | slack >= 0 | func setup +0.514 ns (ss), hold +0.091 ns (ff) | R13 |
| Lane port budgets in all four placements (own check) | inputs 6.0 ns (rst_n 4.0), outputs 6.5 ns, minimum 0.5 ns | 56 of 56 figures met; seg_valid input 4.21 to 5.16 ns | R13 |
| Clock insertion, corner pins to any sink (own check) | at most 6.0 ns | 5.04 ns ss, 2.76 tt, 1.84 ff | R13 |
| Clock skew, both clocks, flat (own check) | at most 0.8 ns | 0.30 ns ss, 0.19 tt, 0.15 ff | R13 |
| Lane clock skew | 0.3 ns planned | 0.127 ns | R13 |
| Throughput, 16-edge mask | at most 1.5 cycles a segment | 1.4993 | R13 (bench workload) |
| Segment and hit paths, write-back | at most 4 + 5, 1 cycle | 9 (4 and 5 in the second bench), 1 | R13, every run |
| Die area (goal) | lane at most 365,341 um2, top at most 5,301,600 um2 | 365,340 um2, 5,301,600 um2 | R13 |
| Lane size | 17,000 cells estimated, 34,000 ceiling | 18,076 (EDGE_UNITS = 3) | R01, R13 |
| Top logic size | 12,000 cells estimated, 24,000 ceiling | 8,646 | R13 |
| Channels between lanes | at most 40 um | 39.56 um | R02 |
| Top units in their floorplan areas (own check) | 95% of each unit's named cells | 98.5% to 100% | R13 |
| Router violations, DRC, LVS | none | none at either level | R13 |
| Decap | 9 x switched capacitance | lane 224 pF, top 1,335 pF | R13 |
| Static IR drop, stated feed | lane 1%, top 2% | lane 0.012%, top 0.662% | R13 |
| Scan chains (own check) | 2 a lane, 9 at the top, within 10% | 1,045 and 1,046; 9 x 1,150, all shift clean; scan-mode resets reach their own domain only | R13 |
| Mutants | 85% of 30, 70% of 20 in control | lane 93.3% and 90%, top 96.7% and 90%; the design's own bench alone 28/30 and 17/20, 29/30 and 18/20 | R13 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.4% and 98.7% | R13 |
| Planted review faults | each caught | 9 of 9 (3 lane, 6 top) | R13 |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so every path that touches an SRAM, and the SRAMs' power, is an
estimate.

Known weaknesses:

- The top's hold at its AXI input ports is positive by only 0.09 to 0.12 ns
  at the fast corner.
- The top's units are not fenced: fenced to the planned areas they lost
  0.55 ns of setup and added 20% of wire (R08), so the specification
  describes the placement as built and the floorplan check holds it.
- Some mutants survive, each argued in the bench records to change no port
  under stimulus that the specification allows (R13).
- The design's own bench may not bind into the design, so it times the
  fixed paths at the SRAM macros' pins, where the segment and hit paths
  show only together (9 edges). The checkers bound to the lanes' ports,
  which split them into 4 and 5, run as a second bench, which counts for
  coverage and mutants but not at a release or in gate simulation.
- No run catches the dispatcher's drop of its segment one cycle after a
  stop, nor its drain term in the margin controller, whose effects no port
  shows (design review, D2 and D4).
- The decap targets use an estimate of the decap cells' gate capacitance;
  the IR drop is static only.
- The hand-off parasitics come from the layout tool's extraction, which reads
  slightly more pessimistic than sign-off's.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model and testbench; `tb/models/` the SRAM simulation model |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, one Tcl script a stage |
| `tools/` | the tool layer: make include, synthesis script, tool notes and versions |
| `scripts/` | own checks: floorplan targets, scan shift and resets, reset X check, flat timing, clocks, lane budgets; hand-off read-back and pin tables |
| `signoff/` | sign-off configuration and locked limits, `pending` |
| `doc/` | specification, interface description, design review, integration notes, pin tables |
| `runs/` | runs table, run records, layout pictures |
| `tests/cases/` | test inputs, including bad inputs that each own check must reject |

## Building and testing

The build needs the sign-off command `signoff`, the sky130A kit in
`$PDK_ROOT`, the open flow scripts' sky130hd platform in `$FLOW_HOME`,
OpenROAD, KLayout, Verilator and Python 3, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names.

| Command | Does |
|---|---|
| `make all` | both levels to GDS into `build/`, with decaps and the post-route ECO stage, and the lane's views |
| `make signoff` | `make all`, the supply feed points, the sign-off command on the lane and the top, then the own checks and their bad inputs; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars against them |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF and stand-alone SDC of both levels into `build/handoff/`, read back into the timer |
| `make pin-tables` | the pin tables of both levels in `doc/` |
| `make flat-records path-records` | the worst paths and lane budget table of the last runs into `runs/` |
| `make -f ci.mk ci` | the test command: bench and mutants, lane flow checks, equivalence, early sign-off, floorplan check |
| `make checks checks-bad` | scan shift and resets, four-state reset check, flat timing, clocks, lane budgets, and each on its bad input |

`.ci/run` installs what is missing and runs the test command on a fresh clone.
