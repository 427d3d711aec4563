..
   ==========================================================================
   index.rst : table of runs
   ==========================================================================

====
Runs
====

Each run that decided something has a record beside this table. Slack is
setup at ss_100C_1v60 unless said; hold, overflow and DRC are given once the
run reaches the stage that has them.

=====  =======  ================  ========  =====  ======  ========  =====  ============  ===============================
Run    Commit   Stage reached     WNS (ns)  TNS    Hold    Overflow  DRC    Area          Note
=====  =======  ================  ========  =====  ======  ========  =====  ============  ===============================
R01    cb7877f  synthesis         --        --     --      --        --     162,796 um2   lane EDGE_UNITS 1 to 3; 3 chosen
R02    cb7877f  placement, lane   +0.263    0      --      --        --     187,084 um2   clocks ideal
R02    cb7877f  placement, top    +1.625    0      --      --        --     3.04 mm2      clocks ideal, lanes as views
=====  =======  ================  ========  =====  ======  ========  =====  ============  ===============================
