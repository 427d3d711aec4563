..
   ==========================================================================
   r05_signoff_pass.rst : whole sign-off runs with every check passed
   ==========================================================================

=========================================
R05 Sign-off of the lane and the top pass
=========================================

After the fixes of R03 and R04 (the one-result assertion, the listed unused
inputs, the lanes' scan inputs held off in functional comparison) and the
strengthened testbench, the whole sign-off command ran on the lane and then on
the top at commit 7101a1b, with --record. Both gave SIGNOFF PASS, and their
main figures are in runs/signoff.csv, which that option writes.

The earlier failures of the top's power and IR checks did not come from the
layout. A testbench revision in progress had driven scan_mode through the
bench interface; the simulator then loops on the combinational path from the
AXI reset synchronizer's scan mux to the AXI ready outputs, which lead back
into the interface. With the scan inputs tied at the instance the flattened
netlist settles, and both checks pass.

The figures are given in the following table (ns unless said).

==============================  ==============  ==============
Figure                          mte_lane        mte_top
==============================  ==============  ==============
Setup slack, func, ss           +0.515          +1.125
Hold slack, func, ss            +0.544          +0.349
Hold slack, func, ff            +0.115          +0.077
Setup slack, shift, ss          +21.418         +20.400
Clock latency (own registers)   2.227           5.112
Clock skew (own registers)      0.127           0.436
Port skew                       0.052           0.189
Clock slew at typical (ps)      108             105
Power, workload (mW)            14.93           134.14
Static IR drop                  0.011%          0.109%
Mutants, all / control          93.3% / 85%     96.7% / 90%
Lines / branches covered        100% / 100%     99.4% / 98.7%
Router violations, DRC          0, 0            0, 0
==============================  ==============  ==============

Both IR drop figures feed each net over all of its block pins (the lane's met4
straps, the top's 30 met5 strap ends), which the command does by default;
with the chip's real feed points the drop will be larger, so these figures
show only that the grids are whole. Timing through the SRAMs rests on their
typical-only Liberty, and the top reads the lanes through their Liberty views;
the project's flat timing check covers both levels together.

The testbench gained an exact dispatch-cycle check and an edge probe after
these runs (commit of the bench only); CI runs bench, coverage and mutants on
it at every landing.
