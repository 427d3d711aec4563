# ==========================================================================
# mte_lane.grade90.sdc : lane constraints, functional mode at 90 MHz
# ==========================================================================

# The lane built for 100 MHz must also hold at the 90 MHz grade, so the
# functional constraints are read with the longer period set beforehand.
set core_period  11.111

source [file join [file dirname [info script]] mte_lane.func.sdc]
