..
   ==========================================================================
   r10_closure_signoff.rst : sign-off of the closed layouts and worst paths
   ==========================================================================

==========================================
R10 Sign-off of the closed layouts
==========================================

The layouts now carry decap cells, a post-route ECO stage, the top's lane
reset tree and chain ends, and the delay cells that hold the lanes' minimum
port budgets. Whole sign-off runs were made on them: the lane at commit
9664b51, the top at commit 7eb373e with --record, which renewed its rows of
runs/signoff.csv. The lane's layout did not change after 9664b51 (its final
DEF and GDS are byte for byte the same at f02a7ed).

1 Verdicts
==========

The lane gave SIGNOFF PASS (30 checks passed). The top passed 30 checks and
failed one: the builds of the two planted reset faults stopped in the flow,
which had required the scan-mode reset mux that those faults remove. With
the flow stepping aside there (f02a7ed) the faults check passed alone (6 of
6), on the same layout. The whole run at the release is R11.

2 Figures
=========

The main figures are given in the following table (ns unless said).

==============================  ==============  ==============
Figure                          mte_lane        mte_top
==============================  ==============  ==============
Setup slack, func, ss           +0.515          +1.009
Hold slack, func, ff            +0.115          +0.035
Setup slack, shift, ss          +21.418         +20.147
Clock latency (own registers)   2.227           4.979
Clock skew (own registers)      0.127           0.506
Power, workload (mW)            14.93           134.29
Static IR drop, stated feed     0.012%          0.661%
Decap placed (pF)               224             1,335
Mutants, all / control          93.3% / 90%     96.7% / 90%
Lines / branches covered        100% / 100%     99.4% / 98.7%
Router violations, DRC, LVS     none            none
==============================  ==============  ==============

The own checks on these layouts (``make checks checks-bad``) passed but for
the lane budgets, whose one miss is listed in signoff/pending: flat setup
+0.514 ns (ss) and hold +0.033 ns (ff), clock insertion 5.19 ns and skew
0.51 ns at ss, scan shift and scan-mode resets at both levels, and the
reset X check. Each rejected its bad input.

3 Worst paths
=============

runs/worst_paths.txt gives the five worst setup paths at ss and hold paths at
ff of each level from these runs, and runs/flat_paths.txt the five worst of
each from the flat timing of both levels.

* Lane setup (+0.515 ns) and the flat worst (+0.514 ns, the same path in
  every lane): a ripple of nine full adders (fa_1, about 0.95 ns each) in the
  segment's y difference, then the other edge-unit products. Logic depth
  limits them; wire and clock add little (launch 2.30 ns, capture 2.30 ns
  after the gated branch). For a faster clock the adders would be mapped to a
  carry-lookahead form, then the difference split over two stages.
* Top setup (+1.009 ns): seg_ready from a lane through the dispatcher's lane
  choice into the segment former's replay and segment register, 31 stages
  with 3.2 ns of the lane's own clock-to-output, across the spine. Logic
  depth and the spine's wire limit it; a faster clock would need the lanes'
  ready registered in the top. The same path misses the lane's output
  budget (section 4). The next group are the margin controller's scaling
  products (+1.28 ns), a full-adder chain.
* Hold (lane +0.115 ns, top +0.035 ns at ff): short register-to-register
  hops in the lane's input stage and the top's input ports (AXI, scan_in)
  with a minimum input delay of 0. Clock skew between launch and capture sets
  them; they are positive without margin to spare at the top.

4 Lane budgets
==============

The lane budget check went from 33 misses of 56 figures, on the R05 layout,
to one group: seg_ready's output maximum of 6.5 ns is missed by 1.76 to
2.13 ns in all four placements (runs/lane_budgets.txt). The steps were the
lanes' scan chains ending in a top flop (scan_out), the core reset
synchronizer and its scan-mode mux placed mid-spine with a reset tree of
their own for the lanes (rst_n), and delay cells from the ECO stage where a
pin's minimum was short (every input and output minimum), each sized within
the pin's maximum. The delay cell that holds seg_ready's minimum adds about
1.1 ns to its maximum.

5 Not checked
=============

The top's whole run with the final flow is R11; these figures are from the
same layout. Density was not checked by the DRC deck at either level (the
command's note).
