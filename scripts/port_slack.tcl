# ==========================================================================
# port_slack.tcl : worst slack at each interface's pins, flat
# ==========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# --------------------------------------------------------------------------
# Interfaces
# --------------------------------------------------------------------------

set interfaces {
    "Stream inputs"  from {smp_valid smp_data[*] smp_offset[*]}
    "smp_ready"      to   {smp_ready}
    "AXI inputs"     from {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                           axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}
    "AXI outputs"    to   {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*]
                           axi_rresp[*]}
    "irq"            to   {irq}
    "Scan inputs"    from {scan_en scan_mode scan_in[*]}
    "Scan outputs"   to   {scan_out[*]}
    "rst_core_n"     from {rst_core_n}
    "rst_axi_n"      from {rst_axi_n}
}

# Worst slack of one side through a set of ports, or "--" where no path of
# that side is timed (the resets keep no hold check)
proc interface_slack {direction ports side} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $side -group_path_count 1 \
                   -sort_by_slack]
    if {![llength $paths]} {
        return [list -- --]
    }
    set path [lindex $paths 0]
    set port [get_full_name [get_property $path [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]]
    list [format "%+.3f" [get_property $path slack]] $port
}

set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-16s %-5s %9s %-16s %9s %-16s" interface side setup "(port)" hold "(port)"]
set worst 1e9
set timed 0
foreach {name direction ports} $interfaces {
    lassign [interface_slack $direction $ports max] setup setup_port
    lassign [interface_slack $direction $ports min] hold hold_port
    puts $report [format "%-16s %-5s %9s %-16s %9s %-16s" $name $direction $setup $setup_port $hold $hold_port]
    foreach slack [list $setup $hold] {
        if {$slack ne "--"} {
            set worst [expr {min($worst, $slack)}]
            incr timed
        }
    }
    if {$setup eq "--"} {
        flat_fail "no setup path through the $name"
    }
}
close $report

set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "ports $flat_name: worst slack %.3f ns over $timed checks, $verdict" $worst]
exit [expr {$worst >= 0 ? 0 : 1}]
