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

![Routed top: four lanes in the north row, the spine, three counter banks centred under them, two segment buffers and the AXI cluster along the south edge](runs/mte_top_route.png)

## Status

**Release 1.2 is commit c20c47b (tag v1.2).** `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of it (run R17, 24 min) gave
SIGNOFF PASS under the release bars of the sign-off command at both levels,
lane and top, with nothing open and every figure equal to R16's. Every own
check passed and rejected its bad input, `make handoff` built and read back
the hand-off views, and CI passed 13 of 13 checks on the same commit.

**The top now stands in a die of 2,580 x 1,720 um (4.44 mm2, 3:2), down
from 2,820 x 1,880 um (5.30 mm2), with every target met and nothing open in
`signoff/pending`.** The lane row sets the width, the counter row is centred
under it and the buffer row and the AXI cluster share the south edge (the
specification's floorplan section, runs R15 and R16). The segment former's
queue now has two slots, the RTL's only change, with a formal proof of the
bound (`make formal`). The lane and the testbench are those of release 1.1.
Whole runs of the sign-off command (`signoff`) gave SIGNOFF PASS at both
levels with the planted faults of every serious review finding caught, and
every own check passed and rejected its bad input (run R16: the lane at
commit 30a223a, the top at commit 32c4355). The figures below come from R16.
The new outline is a goal of the top's configuration, and the locked goal
of 5.30 mm2 still binds.

Release 1.1 is commit 34ad3a7 (tag v1.1) and release 1.0 commit 9aec1de
(tag v1.0); both still build from their commits (R17). The *mulgara-mte
integration notes* (in `doc/`) give the chip team the block's pins, supply
feed, clocks, resets, scan and timing. Figures name their run in the runs
table (in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Die area (goals) | lane at most 365,341 um2; top at most 5,301,600 um2 (locked) and 4,437,600 um2 (the 2,580 x 1,720 um outline) | 365,340 um2, 4,437,600 um2 | R16 |
| Setup, func, ss_100C_1v60 | slack >= 0 at 11.111 ns | lane +0.515 ns, top +1.025 ns | R16 |
| Hold, func, ff_n40C_1v95 | slack >= 0 | lane +0.115 ns, top +0.096 ns | R16 |
| Setup, shift (50 ns), ss | slack >= 0 | lane +21.42 ns, top +20.10 ns | R16 |
| Flat timing, both levels (own check) | slack >= 0 | func setup +0.514 ns (ss), hold +0.094 ns (ff) | R16 |
| Lane port budgets in all four placements (own check) | inputs 6.0 ns (rst_n 4.0), outputs 6.5 ns, minimum 0.5 ns | 56 of 56 figures met; seg_valid input 4.48 to 5.56 ns | R16 |
| Clock insertion, corner pins to any sink (own check) | at most 6.0 ns | 5.26 ns ss, 2.86 tt, 1.90 ff | R16 |
| Clock skew, both clocks, flat (own check) | at most 0.8 ns | 0.35 ns ss, 0.24 tt, 0.18 ff | R16 |
| Lane clock skew | 0.3 ns planned | 0.127 ns | R16 |
| Throughput, 16-edge mask | at most 1.5 cycles a segment | 1.4993 | R16 (bench workload) |
| Segment and hit paths, write-back | at most 4 + 5, 1 cycle | 9 (4 and 5 in the second bench), 1 | R16, every run |
| Segment queue (formal, own check) | at most 2 segments, order kept | proven by k-induction; fails on both bad inputs | R16, CI |
| Lane size | 17,000 cells estimated, 34,000 ceiling | 18,076 (EDGE_UNITS = 3) | R01, R16 |
| Top logic size | 12,000 cells estimated, 24,000 ceiling | 8,606 | R16 |
| Top utilization (own script) | -- | 13.4% of the core less macros and halos | R16 |
| Channels between lanes | at most 40 um | 39.56 um | R16 |
| Top units in their floorplan areas (own check) | 95% of each unit's named cells | 99.4% to 100% | R16 |
| Router violations, DRC, LVS, antenna | none | none at either level | R16 |
| Decap | 9 x switched capacitance | lane 224 pF, top 1,335 pF | R16 |
| Static IR drop, stated feed | lane 1%, top 2% | lane 0.012%, top 0.669% | R16 |
| Scan chains (own check) | 2 a lane, 9 at the top, within 10% | 1,045 and 1,046; 9 x 1,150, all shift clean; scan-mode resets reach their own domain only | R16 |
| Mutants | 85% of 30, 70% of 20 in control | lane 93.3% and 90%, top 96.7% and 90%; the design's own bench alone 28/30 and 17/20, 29/30 and 18/20 | R16 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.4% and 98.7% | R16 |
| Planted review faults | each caught | 9 of 9 (3 lane, 6 top) | R16 |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so every path that touches an SRAM, and the SRAMs' power, is an
estimate.

Known weaknesses:

- Sign-off's rtl check is not a full proof at the lane: in R16 it proved
  1,554 of 2,091 registers' next states, and 537 of 6,288 compare points (the
  edge units' left1 and other cross-product bits) rest on 64 random runs of
  20,000 cycles (482 in R13 and R14; the share changes with the prover's time
  under load). The project's own equivalence check proves the lane's placed
  netlist equal to its RTL, and sign-off's equiv check the final netlist equal
  to the synthesized one, each in full. The top's rtl and equiv checks are
  full proofs with the scan inputs held at 0.
- The top's hold at its AXI input ports is positive by only 0.10 ns at the
  fast corner, and the tightest lane budget minimum by 0.089 ns.
- The top's units are not fenced: fenced to the planned areas they lost
  0.55 ns of setup and added 20% of wire (R08), so the specification
  describes the placement as built and the floorplan check holds it. The
  dispatcher's segment register and the hit capture and result registers are
  held at the lane row's middle during placement only.
- Some mutants survive, each argued in the bench records to change no port
  under stimulus that the specification allows (R13, R16). The former's queue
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
OpenROAD, KLayout, Verilator, Python 3, and sby with Yices for the formal
proof, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names.

| Command | Does |
|---|---|
| `make all` | both levels to GDS into `build/`, with decaps and the post-route ECO stage, and the lane's views |
| `make signoff` | `make all`, the supply feed points, the sign-off command on the lane and the top, then the own checks and their bad inputs; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars against them |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF and stand-alone SDC of both levels into `build/handoff/`, read back into the timer |
| `make pin-tables` | the pin tables of both levels in `doc/` |
| `make flat-records path-records` | the worst paths and lane budget table of the last runs into `runs/` |
| `make -f ci.mk ci` | the test command: the formal queue proof and its bad inputs, bench and mutants, lane flow checks, equivalence, early sign-off, floorplan check |
| `make formal formal-bad` | the segment queue's proof (sby with Yices) and its two bad inputs |
| `make checks checks-bad` | scan shift and resets, four-state reset check, flat timing, clocks, lane budgets, and each on its bad input |

`.ci/run` installs what is missing and runs the test command on a fresh clone.
