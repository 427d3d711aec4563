# ==========================================================================
# scan.tcl : lane scan flops
# ==========================================================================

source flow/common/setup.tcl
source flow/common/scan_twins.tcl
source flow/common/scan_swap.tcl

read_db build/mte_lane/pdn.odb

set swapped [swap_scan_flops]
puts "mte_lane: $swapped flops replaced by scan flops"

global_connect

write_db build/mte_lane/scan.odb
