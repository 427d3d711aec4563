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

## 1 Status

**Release 1.7, commit 324e8b6, is the latest release and is signed off with
nothing open. It adds an electromigration (EM) check of both levels to
sign-off and fixes every segment that the check found over its limit. Both
levels give SIGNOFF PASS with their figures recorded, every own check passes
with its bad inputs rejected, and the EM check finds nothing over a limit
(R32, commit e2f7dfe). On a clean clone of 324e8b6 without tags, `make
signoff SIGNOFF_FLAGS=--release` gives SIGNOFF PASS at both levels, `make
handoff handoff-bad` passes and the six final files equal the manifest;
`make rebuild` reproduced releases 1.7, 1.6.1, 1.6, 1.5 and 1.4 byte for
byte on a fresh clone without tags, and `.ci/run` passed 16 of 16 in
13 min 51 s on a fresh clone of ad652ee with an empty HOME (R33).** Release
1.6.1 (commit f4eb3cc) is the previous release.

**After release 1.7, the timing models of both levels carry the block's
on-chip variation in their setup and hold checks (integration notes,
section 10.1).** The chip's derates reach only a model's delay arcs, and
release 1.7's models, written without the block's derates, were more
optimistic than flat timing at every input pin: at the top by up to
0.42 ns of setup at ss and 0.13 ns of hold at ff, about the whole hold
margin of the AXI inputs. `make handoff` now times every pin of each level
at each corner through its model and flat and fails where the model is the
more optimistic; it fails on release 1.7's models and passes on the new
ones. The layouts and masks are release 1.7's byte for byte, and the top's
sign-off, which reads the lane's models, gives SIGNOFF PASS with release
1.7's figures (R34, commit b4865b8); `.ci/run` passed 18 of 18 in
15 min 50 s on a fresh clone of a02347a. No release has been made with the
new models; the hand-off of release 1.7 lacks them.

On release 1.6's layouts the check found 22 lane and 178 top signal
segments over their limits, each a 0.14 um wire at a strong driver's pin
that carries its net's whole charge (R29). Release 1.7 bounds the charge
behind every driver in the flow's scripts (specification, section 19.8;
trials in R31): cell libraries for the layout stages whose load limits are
each pin's EM load, a top clock trunk of shorter, lighter stages with no
buffer driving two runs, and a repair on the routed database that judges
EM loads on OpenROAD's extraction, as sign-off does, and splits the nets
over them. Every mask is new and ID reads 0x4D544504 (revision 0x04); the
block's function, pins and registers are those of release 1.6. The worst
EM shares are now 76.6% (lane) and 92.7% (top) on signal wires and 93.7%
and 92.5% on clock nets, against 94.6/146.1% and 109.9/198.8% before. The
top's setup slack falls from +0.386 to +0.074 ns and the insertion delay
rises from 5.39 to 5.74 ns (limit 6.0 ns), since the clock path to the
lanes has two more trunk stages.

The figures below come from R32 (sign-off with `--record` and the own
checks on release 1.7's layouts) unless the run column names another run.
The chip team finds the block's pins, supply feed, clocks, timing and EM
figures in the *mulgara-mte integration notes*, and the release history in
the *mulgara-mte release notes*.

## 2 Targets and results

The targets and the measured results are given in the following table. Rows
marked "own" are measured by the project's own checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power, sign-off's power_mw on the workload (tt_025C_1v80) | top at most 115 mW, lane at most 15.6 mW | top 111.1 mW, lane 14.77 mW (release 1.6: 111.7 and 15.01) | R32 |
| Clock periods, func | clk_core 10.0 ns, clk_axi 20.0 ns | met at both levels | R32 |
| Die area | lane 365,341 um2, top 4,437,600 um2 (2,580 x 1,720 um) | 365,340 and 4,437,600 um2 | R32 |
| Setup, func, ss_100C_1v60 | slack >= 0 at 10.0 ns | lane +0.316 ns, top +0.074 ns | R32 |
| Hold, func, ff_n40C_1v95 | slack >= 0 | lane +0.126 ns, top +0.101 ns | R32 |
| Setup, shift (50 ns), ss | slack >= 0 | lane +21.39 ns, top +19.14 ns | R32 |
| Flat timing, both levels (own) | slack >= 0 | setup +0.073 ns (ss), hold +0.100 ns (ff) | R32 |
| 90 MHz grade (own) | slack >= 0 at 11.111 ns | lane +1.428 ns, top flat +0.928 ns setup (ss), +0.126 and +0.100 ns hold (ff) | R32 |
| SRAM paths at 10 ns (own) | slack >= 0 | half-cycle reads +0.373 ns, writes and addresses +0.073 ns (ss) | R32 |
| Lane port budgets (own) | inputs 6.5 ns, outputs 7.0 ns, minimum 0.5 ns | 56 of 56 met | R32 |
| Clock insertion, at every flop and SRAM clock pin, not the gates' own (own) | at most 6.0 ns | 5.74 ns ss, 3.16 tt, 2.12 ff | R32 |
| Clock skew, flat (own) | at most 0.8 ns | 0.67 ns ss, 0.42 tt, 0.31 ff | R32 |
| Throughput, 16-edge mask | at most 1.5 cycles a segment | 1.4993 cycles | R32 (bench) |
| Segment and hit paths, write-back | at most 4 + 5 cycles, 1 cycle | 9, 1 | R32 |
| Segment queue (own) | at most 2 segments, order kept | proven | R16, CI |
| Lane size, sign-off's synth_cells | 17,000 cells estimated, 34,000 at most | 21,281, and 651 spares | R32 |
| Top logic size, sign-off's synth_cells | 12,000 cells estimated, 24,000 at most | 8,412, and 552 spares | R32 |
| Spare clusters (own) | within 100 um (lane), 200 um (top), all full; one within 100 um of the register block's read data and irq registers | 92.7 um, 176.0 um; 83.1 um from their middle | R32 |
| Channels between lanes | at most 40 um | 39.56 um | R32 |
| Router violations, DRC, LVS, antenna | none | none at either level | R32 |
| Decap | 9 x switched capacitance | lane 236 pF, top 1,335 pF, the amounts sized on release 1.6's switched capacitance (9.76 x 24.17 pF and 9.86 x 135.4 pF, R26), not counted again | R32 |
| Static IR drop | lane 1%, top 2% | lane 0.011%, top 0.534% | R32 |
| Scan chains (own) | 2 a lane, 9 at the top, within 10% | lane 895 and 896, top 1,014 to 1,017, shift clean | R32 |
| Mutants, all and control, design's bench | 85% of 30, 70% of 20 | lane 93.3% and 80.0%, top 93.3% and 95.0% | R32 |
| Coverage, lines and branches, design's bench | 90% | lane 100.0% and 100.0%, top 99.4% and 98.6% | R32 |
| Planted faults | each caught | 26 of 26 (23 top, 3 lane), revision_0x03 among them | R32 |
| Gate simulation, every run on both netlists | pass | 24 of 24 at each level | R32 |
| Latency timers on both netlists (own) | every run passes | 36 of 36, both timer faults caught | R32 |
| Rebuild of a release | equal to the manifest | releases 1.7, 1.6.1, 1.6, 1.5 and 1.4 equal on a fresh clone without tags | R33 |
| Sign-off under the release bars, clean clone | SIGNOFF PASS | both levels, nothing open, release 1.7 at 324e8b6 | R33 |
| EM, grid wires, DC average at 100 C (own) | at most 100% of the limit | lane 1.2%, top 31.9% | R32 |
| EM, grid vias, DC average at 100 C (own) | at most 100% | lane 13.5%, top 86.7% | R32 |
| EM, signal wires, RMS at 100 C (own) | at most 100% | lane 76.6%, top 92.7% (release 1.6: 94.6 and 146.1%, R29) | R32 |
| EM, signal vias, average at 100 C (own) | at most 100% | lane 62.5%, top 55.3% | R32 |
| EM, clock nets, wires and vias (own) | at most 100% | lane 93.7%, top 92.5% (release 1.6: 109.9 and 198.8%, R29) | R32 |
| Timing models against flat timing, every pin and corner (own) | no check more optimistic through the model | none over 0.0001 ns, 224 lane and 344 top checks a corner (release 1.7's models: up to 0.42 ns) | R34 |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so every path that touches an SRAM, and the SRAMs' power, is an
estimate.

## 3 Misses and weaknesses

Every target of the statement of work and the EM check is met on release
1.7, and nothing stands in `signoff/pending`. The EM figures rest on stated
assumptions (Ea = 0.9 eV, n = 2 for wires and 1 for vias, 100 C as the
highest junction temperature), and li1, peak current, the grid against the
RMS figure and the SRAMs' insides are not checked. The other weaknesses are
the following.

- The margins are those of this layout: trials on nearly the same settings moved the worst EM items by several points either way (R31). The insertion delay keeps 0.26 ns and the skew 0.13 ns of their limits; the top's setup keeps 0.074 ns and a lane budget 0.011 ns (u_lane3 seg_ready, minimum).
- The decap amounts were not recounted against release 1.7's switched capacitance.
- The top's layout stages read the lane's models as written at nominal delays (`LANE_LAYOUT_LIB_*` in the Makefile), on which release 1.7's top was laid out, so that the build keeps its masks; only the top's sign-off, the own checks and the hand-off read the lane's models with its variation. The top's own repair therefore saw the lane pins' checks up to 0.23 ns (setup, ss) and 0.06 ns (hold, ff) too loose; timed with the new models, the top's worst slack at a lane pin is +0.518 ns of setup at ss and +0.660 ns of hold at ff (R34). A new layout of the top should read the new models.
- The models' reset pins have a setup check against their clock, which holds the block's clock tree; the block's own constraint on them, 5.0 ns to the synchronizer with the clock's latency ignored, cannot be carried by a model (integration notes, section 10.1).
- The models' checks carry the variation found at the ideal input slew, and the model check times the pins from ideal edges; with a buf_4 driving the clock pin, model and flat timing of the lane differed by 9 ps at ss (R34).
- Orientation differences grew the lane's logic by 0.23 mW, and the top's clock network by 0.4 mW with 18 new gate taps (R26).
- Sign-off's rtl check of the lane leaves 290 of 5,388 compare points (orientation bits of the edge units) to random runs; CI's own equivalence check proves the lane's placed netlist equal to its RTL.
- Hold is positive by only 0.101 ns at the top and 0.100 ns flat at ff (R32).
- Eight mutants survive the design's own bench, three at the top and five in the lane (R32); R28 argues for each of release 1.6's survivors, which include these, that no port shows it.
- The lane checks run only in the checkers' bench, which binds neither at a release nor in sign-off's gate simulation; `make check-timers` runs it on both netlists.
- Power figures leave out glitches, and the SRAMs' rest on their typical Liberty and 8 mW assumed for each.

The *mulgara-mte release notes*, sections 5 to 7, give the full list.

## 4 Building and testing

`tools/README.rst` names the synthesis, layout, simulation and equivalence
tools and their versions, and the sign-off command `signoff`, the project's
sign-off, must be installed beside them. The build also needs the sky130A kit
in `$PDK_ROOT`, the open flow scripts' sky130hd platform in `$FLOW_HOME`,
OpenROAD, KLayout, Verilator, Python 3, and sby with Yices for the formal
proof. The make targets are listed in the following table.

| Command | Does |
|---|---|
| `make all` | both levels from the RTL to GDS with their views, into `build/` |
| `make signoff` | `make all`, the sign-off command on both levels, the own checks |
| `make handoff` | the hand-off views into `build/handoff/`, read back, each timing model checked against flat timing |
| `make model-records` | the models' shifts and the model check's tables from the last `make handoff`, into `runs/model_check.txt` |
| `make pin-tables` | the pin tables of both levels in `doc/` |
| `make flat-records path-records spare-records` | the generated tables in `runs/` |
| `make -f ci.mk ci` | the test command that CI runs |
| `make formal formal-bad` | the segment queue's proof |
| `make checks checks-bad` | the own checks |
| `make check-timers check-timers-bad` | the checkers' bench on the RTL and both netlists, and the timer faults |
| `make check-em check-em-bad` | electromigration of both levels' grids and signal nets, its bad inputs and small cases, into `runs/em_margins.txt` and `runs/em_straps.txt` |
| `make power-counts power-counts-bad` | power by unit, clock gate and SRAM port from the last sign-off runs, into `runs/power_counts.txt` |
| `make manifest` | the release manifest |
| `make rebuild RELEASE=1.4` | a release rebuilt and compared with its manifest |
| `make eco eco-table ECO_BASE_RELEASE=...` | a metal-only change on a release's top, into `build/eco/`, and its table; not part of `make all` or CI. Release 1.5's change on release 1.4 runs at release 1.5's commit, 30bb10f |
| `make grade-90 grade-90-bad` | the final layouts timed at 90 MHz |

`.ci/run` installs what is missing and runs the test command on a fresh clone.
