# ==========================================================================
# mte_top.grade90.sdc : top constraints, functional mode at 90 MHz
# ==========================================================================

# The block built for 100 MHz must also hold at the 90 MHz grade, so the
# functional constraints are read with the longer periods set beforehand.
set core_period  11.111
set axi_period   22.222

source [file join [file dirname [info script]] mte_top.func.sdc]
