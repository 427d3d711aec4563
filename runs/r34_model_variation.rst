..
   ==========================================================================
   r34_model_variation.rst : timing models with the block's variation
   ==========================================================================

==========================================================
R34 Timing models: the block's variation in their checks
==========================================================

The block is signed off with 5% on-chip variation on cells and wires and
10% on the SRAMs' delays. Its timing models, the hand-off's of both levels
and the lane's views that the top's sign-off reads, were written without
the derates, since the level above derates a model's arcs. That level's
derates reach only the delay arcs, clock to output; the setup and hold
checks at the input pins, which hold the block's clock tree and data path,
carried no variation. R34 measures that on release 1.7's models, mends the
models (commit b4865b8) and signs the unchanged layouts off again.

1 Release 1.7's models
======================

The new check of ``make handoff`` (integration notes, section 10.1) times
every port of a level through its model and flat, from the hand-off netlist
and parasitics, with the hand-off constraints, 0 ns port delays and no port
drivers. Run on the models of release 1.7 (rebuilt byte for byte in this
session's build, commit 82336f7 with b4865b8's scripts), it failed at every
corner of both levels: 190 of the lane's 224 checks and 240 of the top's 344
were more optimistic through the model. Every input was optimistic, and no
output by more than 0.0001 ns. The following table gives the largest
optimism of each input group; these are the shifts that the mended models
now carry.

=================================  =========================  =========================
Pins                               Setup, ss / tt / ff (ns)   Hold, ss / tt / ff (ns)
=================================  =========================  =========================
mte_top stream inputs              0.421 / 0.225 / 0.146      0.359 / 0.192 / 0.127
mte_top AXI inputs                 0.370 / 0.200 / 0.131      0.332 / 0.181 / 0.120
mte_top scan inputs                0.367 / 0.197 / 0.129      0.370 / 0.199 / 0.131
mte_top rst_core_n                 0.382 / 0.207 / 0.137      --
mte_top rst_axi_n                  0.279 / 0.151 / 0.099      --
mte_lane segment, vertex inputs    0.209 / 0.113 / 0.071      0.146 / 0.078 / 0.052
mte_lane rst_n                     0.233 / 0.121 / 0.079      0.147 / 0.080 / 0.052
mte_lane scan inputs               0.137 / 0.073 / 0.048      0.138 / 0.075 / 0.050
=================================  =========================  =========================

The top's AXI inputs keep +0.104 ns of hold at ff in flat timing (R32), so
their model was optimistic by about the whole margin there.

Probes made on the way, in this session's build:

* Written with the derates in the session, the layout tool's model is not
  the same as one written without them: its delay arcs come out derated as
  well (hit_count's clock-to-output table +0.147 ns at ss), which the level
  above would derate a second time. The derates therefore stay out of the
  writing session, and the checks are shifted afterwards.
* Shifts found with the hand-off's own port delays, which count from
  registers' clock arrivals inside the block, came out 0.1 ns too large in
  hold at ss, since the derates move those arrivals too. The shifts are
  found from 0 ns delays against the check's clock.
* With the hand-off's buf_4 driving the clock pin, the lane's nominal model
  differed from flat timing by 9 ps at every pin at ss even without derates:
  the driver sees the model's pin as one capacitance and the flat clock net
  as a resistive load. The check times the pins from ideal edges, as the
  models are written.
* The top's reset pins are held to 5.0 ns to their synchronizers with the
  clock's latency ignored. Under that constraint a model reads too high by
  nearly the insertion delay, since its check holds the clock tree: by
  5.48 / 5.42 ns (rst_core_n / rst_axi_n) at ss with release 1.7's models
  and by 5.10 / 5.14 ns at ss and 1.85 / 1.83 ns at ff with the mended ones.
  The check and the shifts time these pins against their clock, as the
  model's check describes them; the integration notes state the limit.

2 The mend
==========

After each model is written at nominal delays, every check in it is timed
inside the block from a 0 ns input delay against its clock, at nominal
delays and again with the level's derates, and the check's table is shifted
by the difference (``flow/common/model_variation.tcl``). The shifts run from
+0.248 to +0.421 ns (setup) and +0.315 to +0.370 ns (hold) at the top at
ss, and from +0.087 to +0.146 and +0.111 to +0.131 ns at ff; in the lane from
+0.090 to +0.233 and +0.123 to +0.160 ns at ss (``runs/model_check.txt``).
The nominal models stay beside the shifted ones. The top's layout stages
read the lane's nominal models, on which release 1.7's top was laid out, so
that the build keeps its masks; the top's sign-off, the own checks and the
hand-off read the shifted ones.

3 Sign-off and hand-off
=======================

On a clean clone of b4865b8, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt
both levels from the RTL; the six final files equal release 1.7's manifest
byte for byte, so no mask changes. Both levels gave SIGNOFF PASS, the top
reading the lane's shifted models, with release 1.7's figures: top setup
+0.074 ns and hold +0.101 ns, lane +0.316 and +0.126 ns, power 111.06 and
14.77 mW; runs/signoff.csv is unchanged. Every own check passed and every
bad input failed as it must. ``make handoff handoff-bad`` then passed: every
read-back, and the model check at every corner of both levels (224 lane and
344 top checks a corner, none more optimistic through the model than flat by
over 0.0001 ns; the outputs' delay arcs read up to 0.006 ns pessimistic),
while the top's nominal model at ff was refused (240 of 344 checks). The
whole run took 36 min on 8 threads. The excerpt is runs/r34_signoff.txt, and
``make model-records`` wrote runs/model_check.txt.

The top's worst path does not reach a lane pin, so its figures do not move.
In an own session on the same layouts with the top's constraints and
sign-off's parasitics, the top's worst slack at a lane input pin went from
+0.727 to +0.518 ns of setup at ss (u_lane1/seg_valid) and from +0.706 to
+0.660 ns of hold at ff (u_lane2/vtx_index[0]) with the lane's nominal and
shifted models.

``.ci/run`` on a fresh clone of a02347a (this record's commit), with HOME
unset, passed 18 of 18 in 15 min 50 s, the lane's model check and its bad
input (``ci-model``, ``ci-model-bad``) among them.
