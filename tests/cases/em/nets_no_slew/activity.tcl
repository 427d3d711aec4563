# ==========================================================================
# activity.tcl : workload toggle rates of the two drivers
# ==========================================================================

set "::so::activity(u_drv.X)" {1.2e+08 0.5}
set "::so::activity(u_cbuf.X)" {2e+08 0.5}
