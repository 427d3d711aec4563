# ==========================================================================
# write_netlist.tcl : gate netlist of a layout database
# ==========================================================================

source flow/common/setup.tcl

read_db $::env(NETLIST_DB)

# Taps, fill and decap carry no logic
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
    $::env(NETLIST_FILE)
