# ==========================================================================
# decap.tcl : decoupling cells ahead of detailed routing
# ==========================================================================

# Gate capacitance of each decap cell: gate area of its two transistors at
# the thin oxide's 8.3 fF/um2 (pF)
set decap_cells {
    sky130_fd_sc_hd__decap_12 0.0559
    sky130_fd_sc_hd__decap_8  0.0342
    sky130_fd_sc_hd__decap_6  0.0233
    sky130_fd_sc_hd__decap_4  0.0124
    sky130_fd_sc_hd__decap_3  0.0070
}

# The cells go where the static drop is largest, up to the target in pF
proc insert_decaps {target report} {
    analyze_power_grid -net vccd1
    insert_decap -target_cap $target -cells $::decap_cells -net vccd1
    global_connect

    set count 0
    set capacitance 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::decap_cells $master]} {
            incr count
            set capacitance [expr {$capacitance + [dict get $::decap_cells $master]}]
        }
    }
    set line [format "%s: %d decap cells, %.1f pF against a target of %.1f pF" \
        [[ord::get_db_block] getName] $count $capacitance $target]
    puts $line
    set file [open $report w]
    puts $file $line
    close $file
    if {$capacitance < 0.999 * $target} {
        error "decap below its target"
    }
}
