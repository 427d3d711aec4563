# ==========================================================================
# scan.tcl : top scan flops
# ==========================================================================

source flow/common/setup.tcl
source flow/common/scan_twins.tcl
source flow/common/scan_swap.tcl

read_db build/mte_top/pdn.odb

set swapped [swap_scan_flops]
puts "mte_top: $swapped flops replaced by scan flops"

global_connect

write_db build/mte_top/scan.odb
