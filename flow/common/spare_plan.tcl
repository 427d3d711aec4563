# ==========================================================================
# spare_plan.tcl : spare cluster mix, ties and distances
# ==========================================================================

# Cells of one cluster and their counts at each level (specification,
# Spare cells and revision). A lane cluster has one flop, a top cluster
# two, one on each clock where both are near.
set spare_cells {
    mte_lane {
        sky130_fd_sc_hd__inv_2     3
        sky130_fd_sc_hd__inv_4     1
        sky130_fd_sc_hd__buf_2     1
        sky130_fd_sc_hd__buf_4     1
        sky130_fd_sc_hd__nand2_2   2
        sky130_fd_sc_hd__nor2_2    2
        sky130_fd_sc_hd__a21oi_2   1
        sky130_fd_sc_hd__o21ai_2   1
        sky130_fd_sc_hd__xor2_2    1
        sky130_fd_sc_hd__mux2_1    1
        sky130_fd_sc_hd__sdfxtp_1  1
        sky130_fd_sc_hd__diode_2   2
    }
    mte_top {
        sky130_fd_sc_hd__inv_2     3
        sky130_fd_sc_hd__inv_4     1
        sky130_fd_sc_hd__buf_2     1
        sky130_fd_sc_hd__buf_4     1
        sky130_fd_sc_hd__nand2_2   2
        sky130_fd_sc_hd__nor2_2    2
        sky130_fd_sc_hd__a21oi_2   1
        sky130_fd_sc_hd__o21ai_2   1
        sky130_fd_sc_hd__xor2_2    1
        sky130_fd_sc_hd__mux2_1    1
        sky130_fd_sc_hd__sdfxtp_1  2
        sky130_fd_sc_hd__diode_2   2
    }
}

# Ties: each takes up to eight inputs on its LO output
set spare_tie        sky130_fd_sc_hd__conb_1
set spare_ties       {mte_lane 4 mte_top 5}
set spare_tie_fanout 8

# Largest Manhattan distance from a logic cell to a full cluster's centre,
# and from a cluster's cell to that centre (um). A cluster's six rows are
# about 16 um tall, and 20 um wide in the lane and 26 um at the top, where
# it has two flops and five ties. No two centres lie closer than about
# twice that.
set spare_distance   {mte_lane 100.0 mte_top 200.0}
set spare_spread     {mte_lane 20.0 mte_top 25.0}
set spare_half_size  12.0
set spare_spacing    50.0

# Distance that the plan keeps back for cells that later repair and
# legalization move (um): a few microns in the lane, and up to 20 um at the
# top, whose spine repair moves cells along long wires (R21)
set spare_allowance  {mte_lane 3.0 mte_top 20.0}

# Keep-outs (um): around macros, around the rows of hardened blocks with
# their channels, around the held groups and the core reset synchronizer,
# and along the core's edge. A centre keeps its cluster's half size more.
set spare_macro_margin 10.0
set spare_row_macros   {mte_lane}
set spare_held_margin  20.0
set spare_held_slack   8.0
set spare_edge_margin  10.0
set spare_held_cells   {^u_hit_merge\.(capture|result)_ ^u_dispatcher\.out_ ^u_rst_core_sync\.}
