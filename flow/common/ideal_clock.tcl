# ==========================================================================
# ideal_clock.tcl : clock slew before the tree
# ==========================================================================

# The clocks stay ideal until the tree is built. Its sinks will see about
# 0.25 ns of slew at ss (150 ps at tt, the sign-off limit, scaled by the
# cells' ss to tt delay ratio), which the ideal clocks are given now.
set_clock_transition 0.25 [all_clocks]
