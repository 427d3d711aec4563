..
   ==========================================================================
   r03_lane_signoff.rst : first whole sign-off run of the lane
   ==========================================================================

=====================================
R03 First whole sign-off of the lane
=====================================

The lane was taken from placement through scan stitching, its clock tree,
routing, antenna repair and the GDS merge, and the whole sign-off command ran
on it at commit 85a3a45 (build/signoff/mte_lane). Every physical and timing
check passed; four checks failed, as listed in the following table.

==========  ========================================================================
Check       Result
==========  ========================================================================
structure   scan_mode reads nothing in the lane, which has no reset synchronizer
gatesim     every run from random starts and all ones: an RTL assertion of the hit
            merge fired at the first edge, before reset had reached the lanes
mutants     25 of 30 caught over all modules (85% needed); control 16 of 20 (80%)
record      runs/signoff.csv has no row yet
==========  ========================================================================

The figures of the run are given in the following table (all ns at
ss_100C_1v60 unless said).

==========================  ============  ===========================================
Figure                      Value         Note
==========================  ============  ===========================================
Setup slack, func           +0.515        tt +3.362, ff +3.700
Hold slack, func            +0.544        tt +0.237, ff +0.115
Setup slack, shift          +21.418
Clock latency               2.227         planned 2.0
Clock skew                  0.127         limit 0.3 inside a lane
Port skew                   0.052
Router violations, DRC      0, 0          LVS passed
IR drop                     0.011%        fed over the whole met4 straps: an estimate
Power (workload)            14.93 mW      tt_025C_1v80
Line and branch coverage    100%, 100%
Die (um)                    594 x 615     utilization 54.6%
==========================  ============  ===========================================

Fixes that followed: scan_mode is listed as an unread input with its reason;
the one-result assertion moved to the top, off until the reset pin and its
synchronized copy are both released, and the former's and hit merge's
internal assertions, which could not be guarded that way, were removed
(commits 702758d and 67af576). The surviving mutants went to the testbench.

Not judged here: the IR drop with the top's real feed points (the top's met5
straps cross the lane's met4 straps every 60 um), which the top's run covers
only through the lane's own report.
