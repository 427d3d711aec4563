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

Both levels give SIGNOFF PASS in whole runs of the sign-off command
(`signoff`) at commit 7101a1b (run R05), and every own check passes on those
layouts. `make signoff` on a clean clone of commit d8cf5ff rebuilt both levels
and gave the same verdicts and figures, with every own check passing and
rejecting its bad input (run R07). The RTL is frozen at commit 67af576, the last commit that changed
`rtl/`; the outline is fixed at 2,820 x 1,880 um. Figures name their run in
the runs table (`runs/index.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | slack >= 0 at 11.111 ns | lane +0.515 ns, top +1.125 ns | R05 |
| Hold, func, ff_n40C_1v95 | slack >= 0 | lane +0.115 ns, top +0.077 ns | R05 |
| Setup, shift (50 ns), ss | slack >= 0 | lane +21.42 ns, top +20.40 ns | R05 |
| Flat timing, both levels (own check) | slack >= 0 | func setup +0.514 ns (ss), hold +0.066 ns (ff) | own checks on R05 |
| Clock insertion, corner pins to any sink (own check) | at most 6.0 ns | 5.30 ns at ss | own checks on R05 |
| Clock skew, both clocks, flat (own check) | at most 0.8 ns | 0.44 ns ss, 0.32 tt, 0.23 ff | own checks on R05 |
| Lane clock skew | 0.3 ns planned | 0.127 ns | R05 |
| Throughput, 16-edge mask | at most 1.5 cycles a segment | 1.4993 | bench workload |
| Lane size | 17,000 cells planned | 18,076 (EDGE_UNITS = 3) | R01 |
| Top logic size | 12,000 cells planned | 8,507 | R01 |
| Lane utilization | 50% at the start | 51.5% at floorplan, 54.6% routed | R02, R05 |
| Channels between lanes | at most 40 um | 39.56 um | R02 |
| Die | 3:2 | 2,820 x 1,880 um (5.30 mm2) | R05 |
| Router violations, DRC, LVS | none | none at either level | R05 |
| Scan chains (own check) | 2 a lane, 9 at the top, within 10% | 1,045 and 1,046; 8 x 1,150 and 1,142, all shift clean | own checks on R05 |
| Static IR drop | lane 1%, top 2% | lane 0.011%, top 0.109% (fed over every block pin: an estimate) | R05 |
| Mutants | 85% of 30, 70% of 20 in control | lane 93.3% and 85%, top 96.7% and 90% | R05 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.4% and 98.7% | R05 |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so every path that touches an SRAM is an estimate.

Open and known weaknesses:

- The IR drop figures feed each supply over every block pin, as the sign-off
  command does by default; the chip's real feed points are not modelled, so
  they show only that the grids are whole.
- The locked cell limits (34,000 for the lane, 24,000 for the top) are twice
  the specification's planned sizes; this is listed in `signoff/pending`.
- Five lane mutants and one top mutant survive; each is argued in the bench
  records to change no port under stimulus that the specification allows.
- The scan-mode reset bypass is not simulated: driving `scan_mode` from the
  testbench makes the simulator's scheduler loop (see R05), so the bench ties
  the scan inputs low. The scan shift check drives them on the netlists.
- RTL assertions are off until the reset pin and its synchronized copy are
  released; the former's and hit merge's internal assertions were removed
  because they could not be guarded that way.
- The top's unit regions are not fenced; the placer put the margin controller
  near the register block rather than in the spine.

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
