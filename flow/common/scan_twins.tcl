# ==========================================================================
# scan_twins.tcl : scan flop of each kit flop
# ==========================================================================

# The kit names each scan flop after its plain one (dfxtp_1 and sdfxtp_1), so
# the twin is found by name. Cells that are no plain flop get none.
proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $name -> kit flop]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${kit}s${flop}]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

