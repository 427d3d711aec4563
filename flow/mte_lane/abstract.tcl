# ==========================================================================
# abstract.tcl : lane abstract for the top
# ==========================================================================

source flow/common/setup.tcl

read_db build/mte_lane/final.odb

# Every layer that the lane uses is closed to the top over the whole lane
write_abstract_lef -bloat_occupied_layers build/mte_lane/views/mte_lane.lef
