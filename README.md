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

**Release 1.6.1, commit f4eb3cc, is the latest release and is signed off
with nothing open. Release 1.7, which adds an electromigration (EM) check
of both levels, is open: on release 1.6's layouts the check finds 22 lane
and 178 top signal segments over their limits (R29), and the fix, which
changes masks, is not yet made.** The grids of both levels pass. Every
segment over its limit is a 0.14 um met1 or met2 wire at the pin of a
strong driver (clock buffers, long repeated wires and the top's clock trunk,
whose rule the router tapers at the pin) that carries its net's whole
charge. `make check-em` is part of `make signoff` and of the own checks, so
both now fail at that check; the sign-off command's own verdict on the
unchanged layouts is R28's. The figures of this README come from R29
(commit 85876d4) for EM and from the runs that the table names otherwise.
Six trials of the fix (weaker clock cells, a shorter top trunk, a
narrower trunk rule, a capacitance limit and no x12 or x16 cells in the
top's repair) left 118 to 251 top segments over, and one put the insertion
delay at 6.88 ns, over its 6.0 ns limit, so none was kept (R30). `.ci/run`
passed 16 of 16 in 11 min 27 s on a fresh clone of 76e1403 with an empty
HOME, the EM check's 20 small cases among them.

Release 1.6.1's RTL, layouts and masks are those of release 1.6
(commit 5e0e1e1), a base release for power at the 100 MHz grade in release
1.5's outlines, and ID reads 0x4D544503 (revision 0x03). Clock gates at
every SRAM port, on the hit merge's and the lane's idle registers and on
each edge unit's selected edge, and orientation differences in place of
products, bring sign-off's power on the workload from 148.5 to 111.7 mW at
the top (limit 115 mW) and from 17.38 to 15.01 mW in a lane (limit
15.6 mW), and the lane's decap to 9.76 times its switched capacitance
(R26).

The testbench now expects ID 0x4D544503, and the lane checks' latency
timers run at every clk_core edge in RTL and gate runs. `make signoff
SIGNOFF_FLAGS=--record` gives SIGNOFF PASS at both levels with an empty
`signoff/pending`, every figure equal to R26's, coverage, mutants, gate
simulation and all 26 planted faults passing, and every own check passing
with its bad inputs rejected (R28, commit 22608e4). On a clean clone of f4eb3cc
without tags, `make signoff SIGNOFF_FLAGS=--release` gives SIGNOFF PASS at
both levels, the own checks and `make handoff handoff-bad` pass, and the
six final files equal release 1.6's manifest. `make rebuild` reproduced
releases 1.6.1, 1.6, 1.5 and 1.4 byte for byte on a fresh clone without
tags, and `.ci/run` passed 15 of 15 in 12 min 7 s (R28).

The figures below come from R26 (sign-off with `--record` on release 1.6's
layouts) and R28 (the same layouts with release 1.6.1's testbench) where the
run column says so. The chip team finds the block's pins, supply feed, clocks and
timing in the *mulgara-mte integration notes*, and the release history in
the *mulgara-mte release notes*.

## 2 Targets and results

The targets and the measured results are given in the following table. Rows
marked "own" are measured by the project's own checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power, sign-off's power_mw on the workload (tt_025C_1v80) | top at most 115 mW, lane at most 15.6 mW | top 111.7 mW, lane 15.01 mW (release 1.5: 148.5 and 17.38) | R26 |
| Clock periods, func | clk_core 10.0 ns, clk_axi 20.0 ns | met at both levels | R26 |
| Die area | lane 365,341 um2, top 4,437,600 um2 (2,580 x 1,720 um) | 365,340 and 4,437,600 um2 | R26 |
| Setup, func, ss_100C_1v60 | slack >= 0 at 10.0 ns | lane +0.576 ns, top +0.386 ns | R26 |
| Hold, func, ff_n40C_1v95 | slack >= 0 | lane +0.117 ns, top +0.113 ns | R26 |
| Setup, shift (50 ns), ss | slack >= 0 | lane +21.47 ns, top +19.79 ns | R26 |
| Flat timing, both levels (own) | slack >= 0 | setup +0.417 ns (ss), hold +0.117 ns (ff) | R26 |
| 90 MHz grade (own) | slack >= 0 at 11.111 ns | lane +1.686 ns, top flat +1.528 ns setup (ss), +0.117 ns hold (ff) | R26 |
| SRAM paths at 10 ns (own) | slack >= 0 | half-cycle reads +1.619 ns, writes and addresses +0.944 ns (ss) | R26 |
| Lane port budgets (own) | inputs 6.5 ns, outputs 7.0 ns, minimum 0.5 ns | 56 of 56 met | R26 |
| Clock insertion, with every gate and SRAM clock pin (own) | at most 6.0 ns | 5.39 ns ss, 2.96 tt, 1.98 ff | R26 |
| Clock skew, flat (own) | at most 0.8 ns | 0.36 ns ss, 0.25 tt, 0.20 ff | R26 |
| Throughput, 16-edge mask | at most 1.5 cycles a segment | 1.4993 cycles | R26 (bench) |
| Segment and hit paths, write-back | at most 4 + 5 cycles, 1 cycle | 9, 1 | R26 |
| Segment queue (own) | at most 2 segments, order kept | proven | R16, CI |
| Lane size, sign-off's synth_cells | 17,000 cells estimated, 34,000 at most | 21,281, and 651 spares | R28 |
| Top logic size, sign-off's synth_cells | 12,000 cells estimated, 24,000 at most | 8,383, and 506 spares | R28 |
| Spare clusters (own) | within 100 um (lane), 200 um (top), all full; one within 100 um of the register block's read data and irq registers | 92.7 um, 173.5 um; 61.7 um from their middle | R26 |
| Channels between lanes | at most 40 um | 39.56 um | R26 |
| Router violations, DRC, LVS, antenna | none | none at either level | R26 |
| Decap | 9 x switched capacitance | lane 236 pF, 9.76 x 24.17 pF; top 1,335 pF, 9.86 x 135.4 pF | R26 |
| Static IR drop | lane 1%, top 2% | lane 0.022%, top 0.541% | R26 |
| Scan chains (own) | 2 a lane, 9 at the top, within 10% | lane 895 and 896, top 1,014 to 1,017, shift clean | R26 |
| Mutants, all and control, design's bench | 85% of 30, 70% of 20 | lane 93.3% and 80.0%, top 93.3% and 95.0% | R28 |
| Coverage, lines and branches, design's bench | 90% | lane 100.0% and 100.0%, top 99.4% and 98.6% | R28 |
| Planted faults | each caught | 26 of 26 (23 top, 3 lane) | R28 |
| Gate simulation, every run on both netlists | pass | 24 of 24 at each level | R28 |
| Latency timers on both netlists (own) | every run passes | 36 of 36, both timer faults caught | R28 |
| Rebuild of a release | equal to the manifest | releases 1.6.1, 1.6, 1.5 and 1.4 equal on a fresh clone without tags | R28 |
| Sign-off under the release bars, clean clone | SIGNOFF PASS | both levels, nothing open | R28 |
| EM, grid wires, DC average at 100 C (own) | at most 100% of the limit | lane 1.3%, top 32.3% | R29 |
| EM, grid vias, DC average at 100 C (own) | at most 100% | lane 13.9%, top 89.0% | R29 |
| EM, signal wires, RMS at 100 C (own) | at most 100% | lane 94.6%, top 146.1%: **missed**, 156 top segments over | R29 |
| EM, signal vias, average at 100 C (own) | at most 100% | lane 69.2%, top 90.9% | R29 |
| EM, clock nets, wires and vias (own) | at most 100% | lane 109.9%, top 198.8%: **missed**, 22 lane and 22 top segments over | R29 |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so every path that touches an SRAM, and the SRAMs' power, is an
estimate.

## 3 Misses and weaknesses

Every target of the statement of work is met on release 1.6.1, and nothing
stands in `signoff/pending`. Release 1.7's EM check is missed on release
1.6's layouts: 200 signal segments (22 lane, 178 top) are over their limits
at 100 C (R29). The *mulgara-mte specification*, section 19.8, gives the
fix: a bound on the capacitance behind each strong driver in the repair and
the clock trees of both levels, which changes masks and steps the revision
to 0x04. The EM figures rest on stated assumptions (Ea = 0.9 eV, n = 2 for
wires and 1 for vias, 100 C as the highest junction temperature), and li1,
peak current, the grid against the RMS figure and the SRAMs' insides are
not checked. The other weaknesses are the following.

- Orientation differences grew the lane's logic by 0.23 mW, and the top's clock network by 0.4 mW with 18 new gate taps (R26).
- Sign-off's rtl check of the lane leaves 290 of 5,388 compare points (orientation bits of the edge units) to random runs; CI's own equivalence check proves the lane's placed netlist equal to its RTL.
- Hold is positive by only 0.113 ns at the top and 0.117 ns flat at ff (R28).
- Nine mutants survive the design's own bench, three at the top and six in the lane; R28 argues for each that no port shows it.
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
| `make handoff` | the hand-off views into `build/handoff/`, read back |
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
| `make eco eco-table ECO_BASE_RELEASE=...` | a metal-only change on a release's top, into `build/eco/`, and its table |
| `make grade-90 grade-90-bad` | the final layouts timed at 90 MHz |

`.ci/run` installs what is missing and runs the test command on a fresh clone.
