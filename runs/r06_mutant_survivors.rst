..
   ==========================================================================
   r06_mutant_survivors.rst : testbench against the mutant survivors
   ==========================================================================

===============================
R06 Mutant survivors and tests
===============================

The first mutant runs caught 25 of 30 mutants over all modules at both levels
(85% needed). The testbench, never the RTL, was strengthened twice, and the
runs are given in the following table.

=====================  ==============  ==============  ==============================================
Bench                  Lane all/ctrl   Top all/ctrl    Added
=====================  ==============  ==============  ==============================================
ten runs (cb7877f)     25/30, 16/20    25/30, 18/20
twelve runs (99d9e8b)  28/30, 17/20    29/30, 18/20    throughput bound; edges and closing runs
edge probe (45c0346)   28/30, 17/20    29/30, 18/20    exact dispatch cycles for E = 1 to 16; every
                                                       edge probed beside, across and along it
=====================  ==============  ==============  ==============================================

The whole runs of R05 drew slightly differently (lane 28 of 30 and 17 of 20,
top 29 of 30 and 18 of 20, as 93.3% and 96.7% after proved equivalents).

The survivors left were each traced to a change that no port shows under
stimulus that the specification allows:

* Lane, the polygon end at vertex NV - 1 (mte_lane_vertices), and top, the
  same in the margin controller: each rule masks the other, since the
  controller always sends LAST on vertex NV - 1.
* Lane, a vertex slot's clock gate held open: the only beats that carry its
  index after the load carry the same vertex again.
* Lane, the short-sequence flag stuck: a lane stays busy one cycle longer for
  E of 6 or less, which the dispatcher's strict rotation over four lanes never
  shows.
* Lane, the reset of the edge step and of the region update lost: both clear
  within 15 cycles and 1 cycle, inside the 16-cycle minimum reset.
* Top, the dispatcher's rotation pointer and the former's queue write: the
  first changes the pick only when the last-chosen lane is the only free one,
  which four lanes loaded with one mask never reach; the second rewrites only
  an empty queue slot, and a probe over all twelve runs never saw the queue
  full.

The lane-level survivors could be reached by a bench that drives one lane
directly; none is listed in the sign-off configuration, and this is not done.
