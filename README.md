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

The current release is 1.5, commit 30bb10f. It adds an overflow interrupt,
made in metal alone on release 1.4's top, and reads revision 0x02. Sign-off
with the release bars on a clean clone gave SIGNOFF PASS at both levels with
nothing open, every own check passed, and the final files equalled the
release manifest (R24). The one open target is the lane's decap (section 3).
Release 1.6, a base release for power at the same 100 MHz grade and outlines,
is in preparation.

The figures below come from runs R21 (lane, commit 2fcacc1) and R23 (top,
commit c6c9de6), written to `runs/signoff.csv`. The chip team finds the
block's pins, supply feed, clocks and timing in the *mulgara-mte integration
notes*, and the release history in the *mulgara-mte release notes*.

## 2 Targets and results

The targets and the measured results are given in the following table. Rows
marked "own" are measured by the project's own checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock periods, func | clk_core 10.0 ns, clk_axi 20.0 ns | met at both levels | R21 |
| Die area | lane 365,341 um2, top 4,437,600 um2 (2,580 x 1,720 um) | 365,340 and 4,437,600 um2 | R21 |
| Setup, func, ss_100C_1v60 | slack >= 0 at 10.0 ns | lane +0.664 ns, top +0.897 ns | R21, R23 |
| Hold, func, ff_n40C_1v95 | slack >= 0 | lane +0.132 ns, top +0.085 ns | R21, R23 |
| Setup, shift (50 ns), ss | slack >= 0 | lane +21.99 ns, top +20.49 ns | R21, R23 |
| Flat timing, both levels (own) | slack >= 0 | setup +0.661 ns (ss), hold +0.085 ns (ff) | R23 |
| 90 MHz grade (own) | slack >= 0 at 11.111 ns | setup +1.772 ns, hold +0.132 and +0.085 ns | R23 |
| SRAM paths at 10 ns (own) | slack >= 0 | reads +1.757 ns, writes +1.074 ns (ss) | R23 |
| Lane port budgets (own) | inputs 6.5 ns, outputs 7.0 ns, minimum 0.5 ns | 56 of 56 met | R23 |
| Clock insertion (own) | at most 6.0 ns | 5.19 ns ss, 2.86 tt, 1.91 ff | R23 |
| Clock skew, flat (own) | at most 0.8 ns | 0.35 ns ss, 0.29 tt, 0.23 ff | R23 |
| Lane clock skew | 0.3 ns planned | 0.151 ns | R21 |
| Throughput, 16-edge mask | at most 1.5 cycles a segment | 1.4993 cycles | R21 (bench) |
| Segment and hit paths, write-back | at most 4 + 5 cycles, 1 cycle | 9, 1 | R21 |
| Segment queue (own) | at most 2 segments, order kept | proven | R16, CI |
| Lane size | 17,000 cells estimated, 34,000 at most | 18,921, and 651 spares | R21 |
| Lane utilization | -- | 55.7% with spares | R21 |
| Top logic size | 12,000 cells estimated, 24,000 at most | 8,862, and 506 spares | R21 |
| Spare clusters (own) | within 100 um (lane), 200 um (top) | 92.7 um, 172.0 um | R21 |
| Channels between lanes | at most 40 um | 39.56 um | R21 |
| Top units in their areas (own) | 95% of cells | 100% | R21 |
| Router violations, DRC, LVS, antenna | none | none | R21, R23 |
| Decap | 9 x switched capacitance | lane 236 pF, 8.95 x (**miss**), top 1,335 pF | R21 |
| Static IR drop | lane 1%, top 2% | lane 0.011%, top 0.704% | R21, R23 |
| Power, sign-off's power_mw on the workload (tt_025C_1v80) | release 1.6: lane at most 15.6 mW, top at most 115 mW | lane 17.38 mW, top 148.5 mW | R23 (top), R21 (lane) |
| Scan chains (own) | 2 a lane, 9 at the top, within 10% | 1,045 to 1,151 flops, shift clean | R21, R23 |
| Mutants, all and control | 85% of 30, 70% of 20 | lane 93.3% and 90%, top 96.7% and 90% | R21, R23 |
| Coverage, lines and branches | 90% | lane 100%, top 99.5% and 98.7% | R21, R23 |
| Planted faults | each caught | 21 of 21 | R21, R23 |
| Rebuild of a release | equal to the manifest | 1.4 and 1.5 equal | R24 |
| Metal-only change (frozen) | no cell added, moved, resized or removed | none, 75 nets rerouted | R23 |
| Held nets (own) | as in release 1.4 | 16,314 of 16,314 | R23 |
| Cell inputs driven (own) | every input | 35,811 of 35,811 | R23 |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so every path that touches an SRAM, and the SRAMs' power, is an
estimate.

## 3 Misses and weaknesses

The lane's decap is 236 pF, 8.95 times the 26.4 pF that the lane switches and
0.55% under the nine times of the decoupling rule (R21). Release 1.5 changes
the top in metal alone and can add no decap cell, so the miss stands in
`signoff/pending` until the next base release. The main weaknesses are the
following.

- Sign-off's rtl check of the lane leaves 532 of 6,288 compare points to random runs (R21).
- Hold is positive by only 0.084 ns at the top's AXI inputs and 0.067 ns at the tightest lane budget minimum.
- The own bench sees the segment and hit paths only together, at the SRAM pins.
- No run catches the dispatcher's drop after a stop or its drain term (*mulgara-mte design review*, D2 and D4).
- The register block's next metal fix finds a full spare cluster only up to 669 um away.

The *mulgara-mte release notes*, section 5, give the full list.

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
| `make power-counts power-counts-bad` | power by unit, clock gate and SRAM port from the last sign-off runs, into `runs/power_counts.txt` |
| `make manifest` | the release manifest |
| `make rebuild RELEASE=1.4` | a release rebuilt and compared with its manifest |
| `make eco eco-table ECO_BASE_RELEASE=...` | a metal-only change on a release's top, into `build/eco/`, and its table |
| `make grade-90 grade-90-bad` | the final layouts timed at 90 MHz |

`.ci/run` installs what is missing and runs the test command on a fresh clone.
