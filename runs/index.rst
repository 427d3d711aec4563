..
   ==========================================================================
   index.rst : table of runs
   ==========================================================================

====
Runs
====

Each run that decided something has a record beside this table, and the
sign-off report excerpts of R03 to R05 stand beside them as text.
runs/signoff.csv holds the figures of both levels of R32, written by the
sign-off command's --record option (R26's for release 1.6).
runs/worst_paths.txt, runs/flat_paths.txt, runs/flat_timing.txt,
runs/lane_budgets.txt, runs/interface_slack.txt, runs/grade_90mhz.txt,
runs/spares_lane.txt, runs/spares_top.txt, runs/em_margins.txt,
runs/em_straps.txt and the pictures are generated from R32, whose excerpt is
r32_signoff.txt, and runs/eco_changes.txt from R23. runs/model_check.txt
is generated from R34, whose excerpt is r34_signoff.txt.
From R18 on the block runs at 10.0 ns. Slack is
setup at ss_100C_1v60 unless said; hold, overflow and DRC are given once the
run reaches the stage that has them.

=====  =======  ================  ========  =====  ======  ========  =====  ============  ===============================
Run    Commit   Stage reached     WNS (ns)  TNS    Hold    Overflow  DRC    Area          Note
=====  =======  ================  ========  =====  ======  ========  =====  ============  ===============================
R01    cb7877f  synthesis         --        --     --      --        --     162,796 um2   lane EDGE_UNITS 1 to 3; 3 chosen
R02    cb7877f  placement, lane   +0.263    0      --      --        --     187,084 um2   clocks ideal
R02    cb7877f  placement, top    +1.625    0      --      --        --     3.04 mm2      clocks ideal, lanes as views
R03    85a3a45  sign-off, lane    +0.515    0      +0.115  0         0      365,340 um2   whole run; mutants, gatesim open
R04    67af576  sign-off, top     +1.125    0      +0.077  0         0      5.30 mm2      whole run; power loop open
R05    7101a1b  sign-off, lane    +0.515    0      +0.115  0         0      365,340 um2   SIGNOFF PASS
R05    7101a1b  sign-off, top     +1.125    0      +0.077  0         0      5.30 mm2      SIGNOFF PASS
R06    45c0346  mutants           --        --     --      --        --     --            bench only; 28/30 lane, 29/30 top
R07    d8cf5ff  make signoff      +0.515    0      +0.077  0         0      5.30 mm2      clean clone: both PASS, own checks
R08    698dc29  tree, top         +0.382    0      +0.099  --        --     5.30 mm2      units fenced to the plan; not kept
R09    698dc29  bench, mutants    --        --     --      --        --     --            checkers; lane 28/30 and 18/20
R10    7eb373e  sign-off, lane    +0.515    0      +0.115  0         0      365,340 um2   SIGNOFF PASS; decaps, ECO stage
R10    7eb373e  sign-off, top     +1.009    0      +0.035  0         0      5.30 mm2      all but faults; faults pass at f02a7ed
R11    22d4791  make signoff      +1.009    0      +0.035  0         0      5.30 mm2      candidate: both PASS; CI floorplan fail
R12    9aec1de  make signoff      +1.009    0      +0.035  0         0      5.30 mm2      release 1.0: both PASS; CI 11 of 11
R13    983307b  sign-off, top     +1.318    0      +0.091  0         0      5.30 mm2      registered lane ready: both PASS; budgets 56/56
R14    34ad3a7  make signoff      +1.318    0      +0.091  0         0      5.30 mm2      release 1.1: both PASS with --release; CI 11 of 11
R15    75fdc2c  ECO, top (x3)     +0.968    0      +0.093  0         0      4.44 mm2      counter row over buffers, centred, east; centred kept
R16    32c4355  sign-off, top     +1.025    0      +0.096  0         0      4.44 mm2      new outline: both PASS; budgets 56/56; two-slot queue
R17    c20c47b  make signoff      +1.025    0      +0.096  0         0      4.44 mm2      release 1.2: both PASS with --release; CI 13 of 13
R18    0f05393  sign-off, top     +0.951    0      +0.091  0         0      4.44 mm2      100 MHz: synthesis trials; lane PASS but record, top antenna
R19    f984349  sign-off, checks  +0.761    0      +0.088  0         0      4.44 mm2      100 MHz: both PASS with --record; budgets 56/56; 90 MHz met
R20    0043634  make signoff      +0.761    0      +0.088  0         0      4.44 mm2      release 1.3: both PASS with --release; CI 13 of 13
R21    2fcacc1  sign-off, checks  +0.897    0      +0.084  0         0      4.44 mm2      spares: both PASS with --record; lane decap miss
R22    407b374  make signoff      +0.897    0      +0.084  0         0      4.44 mm2      release 1.4: both PASS with --release; CI 13 of 13
R23    c6c9de6  metal ECO, top    +0.897    0      +0.085  0         0      4.44 mm2      release 1.5 change: top PASS with --record; lane 1.4's
R24    30bb10f  make signoff      +0.897    0      +0.085  0         0      4.44 mm2      release 1.5: both PASS with --release; CI 13 of 13
R25    d782d3e  power counts      --        --     --      --        --     --            release 1.5 on the workload; top 148.5, lane 17.38 mW
R26    d60633c  sign-off, checks  +0.386    0      +0.113  0         0      4.44 mm2      release 1.6 power: both OPEN (locked ID only); top 111.7, lane 15.01 mW
R27    5e0e1e1  make signoff      +0.386    0      +0.113  0         0      4.44 mm2      release 1.6: both FAIL --release on the locked ID only; rebuilds equal; CI 13 of 13
R28    22608e4  make signoff      +0.386    0      +0.113  0         0      4.44 mm2      release 1.6.1 testbench: both PASS with --record, nothing pending; 26 of 26 faults
R28    f4eb3cc  make signoff      +0.386    0      +0.113  0         0      4.44 mm2      release 1.6.1: both PASS with --release on a clean clone; rebuilds equal; CI 15 of 15
R29    85876d4  make check-em     --        --     --      --        --     --            release 1.7 EM on 1.6's layouts: grids pass; 22 lane and 178 top signal segments over
R30    cfdccad  trial layouts     -0.003    -.003  +0.095  0         --     4.44 mm2      EM fix trials (6): no layout near passing; insertion 6.88 ns at the shorter trunk
R31    a21e13b  trial layouts     +0.059    0      +0.101  0         --     4.44 mm2      EM fix laid out (11 trials): EM library loads, trunk stages, routed EM repair on OpenROAD's extraction
R32    e2f7dfe  make signoff      +0.074    0      +0.101  0         0      4.44 mm2      release 1.7: both PASS with --record, EM 0 over (top 92.7%, clocks 92.5%), insertion 5.74 ns
R33    324e8b6  make signoff      +0.074    0      +0.101  0         0      4.44 mm2      release 1.7: both PASS with --release on a clean clone; rebuilds equal; CI 16 of 16
R34    b4865b8  make signoff      +0.074    0      +0.101  0         0      4.44 mm2      models with the block's variation: both PASS, same figures and masks; model check passes; CI 18 of 18
=====  =======  ================  ========  =====  ======  ========  =====  ============  ===============================
