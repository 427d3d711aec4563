# ==========================================================================
# scan_stitch.tcl : scan chain order and connection by location
# ==========================================================================

# --------------------------------------------------------------------------
# Flops and their clocks
# --------------------------------------------------------------------------

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {__sdf} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc scan_position {inst} {
    set box     [$inst getBBox]
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
}

proc scan_flop_clock {flop} {
    clock_source_port [$flop findITerm CLK]
}

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------

# Flops in bands of rows, each band walked the other way round from the
# one before, from the south (north) band onwards. The first band starts
# at the end nearest entry_x.
proc scan_serpentine {flops band direction entry_x} {
    set bands {}
    set xs    {}
    foreach flop $flops {
        lassign [scan_position $flop] x y
        dict lappend bands [expr {int(floor($y / $band))}] [list $x $flop]
        lappend xs $x
    }
    if {![llength $flops]} {
        return {}
    }

    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} {
        set keys [lreverse $keys]
    }
    set middle  [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set forward [expr {$entry_x <= $middle}]

    set order {}
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $bands $key]]
        if {!$forward} {
            set row [lreverse $row]
        }
        foreach item $row {
            lappend order [lindex $item 1]
        }
        set forward [expr {!$forward}]
    }
    return $order
}

# North through the half of the flops nearest entry_x and back south
# through the other half, so that a chain starts and ends at the south edge
proc scan_loop {flops band entry_x} {
    set ranked {}
    foreach flop $flops {
        lappend ranked [list [lindex [scan_position $flop] 0] $flop]
    }
    set ranked [lsort -real -index 0 $ranked]
    set half   [expr {[llength $ranked] / 2}]
    set west   [lmap item [lrange $ranked 0 [expr {$half - 1}]] {lindex $item 1}]
    set east   [lmap item [lrange $ranked $half end] {lindex $item 1}]

    set middle [lindex $ranked $half 0]
    if {$entry_x >= $middle} {
        set up $east
        set down $west
    } else {
        set up $west
        set down $east
    }
    concat [scan_serpentine $up $band north $entry_x] [scan_serpentine $down $band south $middle]
}

# A chain part must not end on a reset synchronizer's first stage, whose
# output would then leave for another cell than its second stage
proc scan_keep_first_stage_inside {order} {
    set last [lindex $order end]
    if {[llength $order] > 1 && [string match *stage1* [$last getName]]} {
        set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }
    return $order
}

# --------------------------------------------------------------------------
# Connection
# --------------------------------------------------------------------------

# Joins each flop's SCD to the Q of the one before and returns the last Q
# net. The first SCD takes in_net.
proc scan_connect {order in_net} {
    set net $in_net
    foreach flop $order {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$flop findITerm Q] getNet]
    }
    return $net
}

# Scan outputs are tied low in the RTL. The tie and its buffers are taken
# off the port, and a buffer from the chain's last Q drives it instead.
proc scan_drive_port {port_name net near} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $port_name]
    set port_net [$port getNet]

    set drivers {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    while {[llength $drivers]} {
        set drivers [lassign $drivers inst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
                set feeder [[lindex [$input getITerms] 0] getInst]
                if {[regexp {__(conb|buf)_} [[$feeder getMaster] getName]]} {
                    lappend drivers $feeder
                }
            }
        }
    }

    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    set buffer [odb::dbInst_create $block $master scan_out_driver_[regsub -all {\W} $port_name _]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------

# One line a chain: name, scan input, scan output and the flops in shift
# order, named as in the netlist without the database's escapes
proc scan_record_line {name scan_in scan_out flops} {
    join [concat [list $name $scan_in $scan_out] [lmap flop $flops {string map {\\ {}} $flop}]] " "
}
