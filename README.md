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

**Release 1.5 is commit 30bb10f: an overflow interrupt made in metal alone
on release 1.4's top, with revision 0x02.** IRQ_STATUS bit 2 (OVERFLOW) is
set by every record closed at 512 words, also with ERRORS.OVERFLOW
saturated, and cleared by a write of 1; CTRL bit 3 (IRQ_OVERFLOW_EN) raises
`irq` on it; ID reads 0x4D544502. No port or other behaviour changes. The
top's final layout is release 1.4's, rebuilt from its commit, with 35 spare
cells wired in by metal: no cell added, moved, resized or removed, 77 nets
routed anew and every other net byte for byte release 1.4's. The lane is
release 1.4's, byte for byte.

`make signoff SIGNOFF_FLAGS=--release` on a clean clone of 30bb10f without
tags (run R24, 32 min) rebuilt release 1.4 from its commit, made the change,
and gave SIGNOFF PASS under the release bars at both levels, with nothing
open: the frozen check against the rebuilt release 1.4 top, the equivalence
check against the new RTL synthesized in the spares' cells (a full proof), the
rtl check against the new RTL and the planted faults of the new terms among
them. Every own check passed and rejected its bad inputs, and the clone's
final files equalled the release manifest byte for byte. `make handoff
handoff-bad` on the same clone built the hand-off views of both levels after
the change, read all twelve (level, mode, corner) back with PASS (the top's
hold +0.091 ns at ff_n40C_1v95 from its own views) and stopped its three bad
inputs (2 min 49 s); at that commit it also built release 1.4's base once
more, since the base's stamp then held the calling goal's thread counts, which
commit 930be5d leaves out. `.ci/run` passed 13 of 13 in 12 min 23 s on a fresh
clone with an empty HOME. One own target stays missed, the lane's decap, which
a metal-only release cannot mend (below and `signoff/pending`).

Masks changed from release 1.4: li1 (landings of new contacts), mcon, met1,
via, met2, via2 and met3 (new wire), and via3 and met4 (one segment removed
from a rerouted net); the base layers and met5 are release 1.4's. Software
tells the releases apart by the revision, ID bits 7:0 (the integration
notes, section on spare cells and revision).

The spares used, by cluster, and those left in each cluster that the change
touched, are given below (runs/eco_changes.txt gives each spare's function
and distances).

| Cluster | Used | Left |
|---|---|---|
| 2 | buf_4, inv_2, inv_4, nand2_2 | a21oi_2, buf_2, 2 diode_2, 2 inv_2, mux2_1, nand2_2, 2 nor2_2, o21ai_2, 2 sdfxtp_1, xor2_2 |
| 3 | buf_4, inv_2, inv_4, nand2_2 | a21oi_2, buf_2, 2 diode_2, 2 inv_2, mux2_1, nand2_2, 2 nor2_2, o21ai_2, 2 sdfxtp_1, xor2_2 |
| 5 | a21oi_2, buf_2, buf_4, 3 inv_2, inv_4, nand2_2, nor2_2, o21ai_2 | 2 diode_2, mux2_1, nand2_2, nor2_2, 2 sdfxtp_1, xor2_2 |
| 11 | buf_4, inv_2, nand2_2 | a21oi_2, buf_2, 2 diode_2, 2 inv_2, inv_4, mux2_1, nand2_2, 2 nor2_2, o21ai_2, 2 sdfxtp_1, xor2_2 |
| 13 | a21oi_2, buf_4, 2 inv_2, mux2_1, sdfxtp_1 | buf_2, 2 diode_2, inv_2, inv_4, 2 nand2_2, 2 nor2_2, o21ai_2, sdfxtp_1, xor2_2 |
| 16 | buf_2, buf_4, inv_2, inv_4, 2 nand2_2, nor2_2, sdfxtp_1 | a21oi_2, 2 diode_2, 2 inv_2, mux2_1, nor2_2, o21ai_2, sdfxtp_1, xor2_2 |

Releases are named in the release table `runs/releases.txt` (release, commit,
manifest), which `make rebuild RELEASE=...` reads, since the repository keeps
no tags: release 1.5 is commit 30bb10f, 1.4 commit 407b374, 1.3 commit
0043634, 1.2 commit c20c47b, 1.1 commit 34ad3a7 and 1.0 commit 9aec1de. On a
fresh clone without tags, `make rebuild RELEASE=1.4` rebuilt both levels byte
for byte equal to its manifest; releases 1.3 to 1.0 each built `lane
top-place` from their commits (R24). On a second fresh clone without tags, of
commit fda7ffa (the table with release 1.5's row), `make rebuild RELEASE=1.5`
rebuilt release 1.4's base, the lane and the change from 30bb10f's files alone
and found all six files byte for byte equal to release 1.5's manifest (10 min
50 s), `make rebuild RELEASE=1.4` did the same for release 1.4 (2 min 10 s),
and `make rebuild RELEASE=1.9` stopped with "no release 1.9". The *mulgara-mte
integration notes* (in `doc/`) give the chip team the block's pins, supply
feed, clocks, resets, scan, timing, the masks that release 1.5 changed and how
to read the revision. Figures name their run in the runs table (in `runs/`):
the lane's come from R21 (commit 2fcacc1), the top's from R23 (commit
c6c9de6), both written to `runs/signoff.csv` with `--record`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock periods, func | clk_core 10.0 ns, clk_axi 20.0 ns (the locked 11.111 and 22.222 ns are the longest allowed) | met at both levels | R21 |
| Die area (goals) | lane at most 365,341 um2; top at most 5,301,600 um2 (locked) and 4,437,600 um2 (the 2,580 x 1,720 um outline) | 365,340 um2, 4,437,600 um2 | R21 |
| Setup, func, ss_100C_1v60 | slack >= 0 at 10.0 ns | lane +0.664 ns, top +0.897 ns | R21, R23 |
| Hold, func, ff_n40C_1v95 | slack >= 0 | lane +0.132 ns, top +0.085 ns | R21, R23 |
| Setup, shift (50 ns), ss | slack >= 0 | lane +21.99 ns, top +20.49 ns | R21, R23 |
| Flat timing, both levels (own check) | slack >= 0 | func setup +0.661 ns (ss), hold +0.085 ns (ff) | R23 |
| 90 MHz grade, final layouts (own check) | slack >= 0 at 11.111 and 22.222 ns | lane +1.772 ns, top flat +1.772 ns setup (ss); +0.132 and +0.085 ns hold (ff) | R23 |
| SRAM paths at 10 ns (own check) | slack >= 0 | half-cycle reads +1.757 ns, writes +1.074 ns (ss) | R23 |
| Lane port budgets in all four placements (own check) | inputs 6.5 ns (rst_n 4.0), outputs 7.0 ns, minimum 0.5 ns | 56 of 56 figures met; seg_valid input 5.51 to 6.03 ns, tightest minimum margin 0.067 ns | R23 |
| Clock insertion, corner pins to any sink (own check) | at most 6.0 ns | 5.19 ns ss, 2.86 tt, 1.91 ff | R23 |
| Clock skew, both clocks, flat (own check) | at most 0.8 ns | 0.35 ns ss, 0.29 tt, 0.23 ff | R23 |
| Lane clock skew | 0.3 ns planned | 0.151 ns | R21 |
| Throughput, 16-edge mask | at most 1.5 cycles a segment | 1.4993, 66.7 million segments a second at 100 MHz | R21 (bench workload) |
| Segment and hit paths, write-back | at most 4 + 5, 1 cycle | 9 (4 and 5 in the second bench), 1 | R21, every run |
| Segment queue (formal, own check) | at most 2 segments, order kept | proven by k-induction; fails on both bad inputs | R16, CI |
| Lane size | 17,000 cells estimated, 34,000 ceiling | 18,921 (EDGE_UNITS = 3), and 651 spare cells apart | R21 |
| Lane utilization | -- | 55.7% (sign-off, spares included) | R21 |
| Top logic size | 12,000 cells estimated, 24,000 ceiling | 8,862 by sign-off's count in release 1.4's synthesis, and 506 spare cells apart; the new RTL in the spares' cells alone, sign-off's synthesized netlist for release 1.5, 11,495 | R21, R23 |
| Spare clusters (own check) | every logic cell within 100 um (lane) and 200 um (top) of a full cluster; mix, ties, open outputs, clocks, no chain; after a change, the used spares listed | lane 31 clusters, 92.7 um; top 22 clusters, 172.0 um before the change, 16 full clusters and 669 um after it; revision 0x02 | R21, R23 |
| Channels between lanes | at most 40 um | 39.56 um | R21 |
| Top units in their floorplan areas (own check) | 95% of each unit's named cells | 100% each | R21 |
| Router violations, DRC, LVS, antenna | none | none at either level | R21, R23 |
| Decap | 9 x switched capacitance | lane 236 pF, 8.95 times its 26.4 pF switched (**miss**, 0.55% under, listed below); top 1,335 pF (target 1,219 pF) | R21 |
| Static IR drop, stated feed | lane 1%, top 2% | lane 0.011%, top 0.704% | R21, R23 |
| Scan chains (own check) | 2 a lane, 9 at the top, within 10% | 1,045 and 1,046; 8 x 1,146 to 1,149 and chain 8 at 1,151 with the two new registers, all shift clean; scan-mode resets reach their own domain only | R21, R23 |
| Mutants | 85% of 30, 70% of 20 in control | lane 93.3% and 90%, top 96.7% and 90%, by the design's own bench alone | R21, R23 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.5% and 98.7% | R21, R23 |
| Planted faults | each caught | 21 of 21 (3 lane; 6 top from the reviews and 12 of the new terms) | R21, R23 |
| Rebuild of a release | final DEF, GDS and netlists of both levels equal to the manifest | releases 1.4 and 1.5 on fresh clones without tags: all six files equal for each | R24 |
| Metal-only change (frozen check) | no cell added, removed, resized or moved; ports, base layers, placement, clock tree, pins, outline, via4 and met5 kept | 0, 0, 0, 0; 75 nets rerouted; all kept | R23 |
| Held nets (own check) | every net outside the change as in release 1.4 | 16,314 of 16,314 byte for byte | R23 |
| Cell inputs (own check) | every input on a driven net | 35,811 of 35,811 | R23 |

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
- The metal-only change is planned on estimates: each net's transition
  from the cell library with 0.22 fF/um on a spanning tree of its pins, and
  the delay that a patch adds from the tables, scaled by 1.2; they were
  set from the change's own first layouts and are judged only by sign-off
  after routing. The plan's search is local, with six starts from a fixed
  seed, and takes about six minutes.
- The register block has one spare cluster within 100 um of its read data
  registers, and the change outgrew it: its patches reach 150 to 330 um to
  other clusters behind spare buffers, and six clusters are no longer full,
  so a later fix there finds a full cluster up to 669 um away.
- Held clock nets keep only the default spacing from the change's new wire,
  not their non-default rules, in the routing session (design review, E10).
- The cone comparison proves only the register block's registers and
  compares the others by simulation, and does not compare clock gate
  enables; the equivalence check after the change proves the whole
  (design review, E13).
- The change takes nine masks: li1 by the landings of new contacts on
  spare pins, mcon to met3 for new wire, and via3 and met4 by a segment
  that one rerouted net loses. The frozen check names the layers that it
  holds (via4 and met5), which is sign-off's meaning of its layers entry.
- A lane fix that needs a new signal from the top is out of reach, since
  the lane has no spare ports.
- Miss: the lane's decap is 236 pF, 8.95 times the 26.4 pF that the built
  lane switches, 0.55% under the nine times of the specification's
  decoupling rule (a drop of 10.05% against 10%). The target was set from
  a first layout with spares (8.46 mW); a layout at 240 pF moved the top so
  that two clk_axi leaf buffers broke the 0.5 ns clock slew limit, and it
  was not kept (R21). Release 1.5 changes the top in metal alone and can add
  no decap cell, so the miss waits for the next base release.
- Stepping the revision changes mcon and met1 at its tie cells (and li1 by
  the contacts' landings).
- The top's cluster plan keeps 20 um back for cells that later repair
  moves, from one layout's figures (R21); a later layout that moves cells
  further fails the spare check rather than passing unseen.
- Placed timing varies from one layout to the next by a few tenths of a ns
  (the top's flow figure moved between -0.01 and +0.83 ns over the trial
  layouts of R21), so the slack figures belong to this layout only.
- The testbench runs at its own default period of 11.111 ns; it is cycle
  based. Its new steps for release 1.5 sit at the end of the framing,
  registers, reset_core and reset_axi runs, since the sign-off bench takes
  twelve runs at most.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model and testbench; `tb/models/` the SRAM simulation model |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, one Tcl script a stage |
| `tools/` | the tool layer: make include, synthesis script, tool notes and versions |
| `scripts/` | own checks: floorplan targets, scan shift and resets, reset X check, flat timing, clocks, interface and SRAM paths, lane budgets, timing at the 90 MHz grade, spare clusters, cell inputs; hand-off read-back, pin tables and the spare picture; `scripts/eco/` the metal-only change's netlist stages and held-net check |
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
| `make all` | the lane to GDS with its views, release 1.4 rebuilt from its commit as the base, and the top's metal-only change on it, into `build/` |
| `make signoff` | `make all`, the supply feed points, the sign-off command on the lane and the top, then the own checks and their bad inputs; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars against them |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF and stand-alone SDC of both levels into `build/handoff/`, read back into the timer |
| `make pin-tables` | the pin tables of both levels in `doc/` |
| `make flat-records path-records spare-records` | the worst paths, interface slack, lane budget and spare tables of the last runs into `runs/` |
| `make -f ci.mk ci` | the test command: the formal queue proof and its bad inputs, bench and mutants, lane flow checks, equivalence, early sign-off, floorplan check |
| `make formal formal-bad` | the segment queue's proof (sby with Yices) and its two bad inputs |
| `make checks checks-bad` | scan shift and resets, four-state reset check, flat timing, clocks, interface and SRAM paths, lane budgets, spare clusters, cell inputs, the lane against release 1.4, held nets, and each on its bad input |
| `make manifest` | the release manifest of both levels' final layouts, into `runs/release_manifest.txt` |
| `make rebuild RELEASE=1.4` | a release's layouts rebuilt from its own commit (from `runs/releases.txt`; `COMMIT=` takes any commit) in `build/rebuild/`, compared with its manifest; `rebuild-bad` shows a changed checksum and an unknown release failing |
| `make eco eco-table` | the metal-only change alone (base, patch synthesis, cones, plan, edits, routing, splice), and its change table into `runs/eco_changes.txt` |
| `make grade-90 grade-90-bad` | the final layouts timed at 11.111 and 22.222 ns, into `runs/grade_90mhz.txt`, and the check on its bad inputs |

`.ci/run` installs what is missing and runs the test command on a fresh clone.
