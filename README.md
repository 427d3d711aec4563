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

The design is not signed off. Both levels are routed to GDS and have had a
whole run of the sign-off command (`signoff`); the open items stand in
`signoff/pending`. Figures name their run in the runs table
(`runs/index.rst`) and the commit that made them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, func, ss_100C_1v60, routed | slack >= 0 at 11.111 ns | lane +0.515 ns, top +1.125 ns | R03 85a3a45, R04 67af576 |
| Hold, func, ff_n40C_1v95, routed | slack >= 0 | lane +0.115 ns, top +0.077 ns | R03, R04 |
| Setup, shift (50 ns), ss | slack >= 0 | lane +21.42 ns, top +20.40 ns | R03, R04 |
| Clock insertion, corner pins to any sink | at most 6.0 ns | 5.30 ns at ss (flat) | flat clock check on R04's layouts |
| Clock skew, both clocks, flat | at most 0.8 ns | 0.44 ns at ss | flat clock check on R04's layouts |
| Lane clock skew | 0.3 ns planned | 0.127 ns | R03 |
| Throughput, 16-edge mask | at most 2.0 cycles a segment | 1.4993 | bench workload, cb7877f |
| Lane size | 17,000 cells planned | 18,076 (EDGE_UNITS = 3) | R01 cb7877f |
| Top logic size | 12,000 cells planned | 8,507 | R01 cb7877f |
| Lane utilization | 50% at the start | 51.5% at floorplan, 54.6% routed | R02, R03 |
| Channels between lanes | at most 40 um | 39.56 um | R02 |
| Die | 3:2 | 2,820 x 1,880 um (5.30 mm2) | R04 |
| Router violations, DRC, LVS | none | none at either level | R03, R04 |
| Scan chains | 2 a lane, 9 at the top, within 10% | 1,045 and 1,046; 8 x 1,150 and 1,142 | scan shift check |
| Static IR drop | lane 1%, top 2% | lane 0.011% (fed over its whole straps) | R03; top open |
| Mutants | 85% of 30, 70% of 20 in control | lane 83.3% and 80%, top 96.7% and 90% | R03, R04 |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, and the top reads the lanes through their Liberty views, so these
slacks are estimates; flat timing of both levels together is the project's own
check.

Closed: the specification, interface description and design review; the
reference model and ten-run testbench; the whole RTL at full size
(EDGE_UNITS = 3); constraints by level and mode; synthesis; both levels
through placement, scan, clock trees, routing and GDS; the lane's abstract and
timing views; setup and hold in both modes at all corners at both levels.

Open: the top's power and IR drop (the workload on the flattened routed
netlists does not settle in the simulator), four lane mutant survivors,
the top's equivalence items on the lanes' rewired scan inputs, the record of
figures, and the RTL freeze.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model and testbench; `tb/models/` the SRAM simulation model |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, one Tcl script a stage |
| `tools/` | the tool layer: make include, synthesis script, tool notes and versions |
| `scripts/` | own checks: floorplan targets, scan shift, reset X check, flat timing, clocks |
| `signoff/` | sign-off configuration and locked limits, `pending` |
| `doc/` | specification, interface description, design review |
| `runs/` | runs table, run records, layout pictures |
| `tests/cases/` | test inputs, including bad inputs that each own check must reject |

## Building and testing

The build needs the sign-off command `signoff`, the sky130A kit in
`$PDK_ROOT`, the open flow scripts' sky130hd platform in `$FLOW_HOME`,
OpenROAD, KLayout, Verilator and Python 3, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names.

| Command | Does |
|---|---|
| `make all` | both levels to GDS into `build/`, with the lane's views |
| `make signoff` | `make all`, then the sign-off command on the lane and the top, then the own checks |
| `make handoff` | GDS, lane LEF and Liberty, netlists, SPEF and SDC into `build/handoff/` |
| `make -f ci.mk ci` | the test command: bench and mutants, lane flow checks, equivalence, early sign-off, floorplan check |
| `make -f signoff.mk checks` | scan shift, four-state reset check, flat timing, clock insertion and skew |

`.ci/run` installs what is missing and runs the test command on a fresh clone.
