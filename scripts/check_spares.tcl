# ==========================================================================
# check_spares.tcl : spare clusters and revision cells of a layout
# ==========================================================================

source flow/common/spare_plan.tcl

set level [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : "?"}]

set faults [dict create]

# A fault of one kind is printed ten times at most, and counted in full
proc fault {kind message} {
    global faults level
    dict incr faults $kind
    set count [dict get $faults $kind]
    if {$count <= 10} {
        puts "spares $level: $message: FAIL"
    } elseif {$count == 11} {
        puts "spares $level: further faults of this kind ($kind) are counted, not listed: FAIL"
    }
}

# A run that cannot go on stops at once
proc stop {message} {
    global level
    puts "spares $level: $message: FAIL"
    exit 1
}

proc um {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc centre {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

proc manhattan {x0 y0 x1 y1} {
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc grown {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Terminals on a net other than the given pin
proc others {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set terms [$net getBTerms]
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            lappend terms $other
        }
    }
    return $terms
}

# Antenna diodes are design cells, so only taps, decaps and fills are
# left out of the design's area
proc is_physical {master} {
    regexp {__(tapvpwrvgnd|decap|fill)} [$master getName]
}

proc is_diode {master} {
    regexp {__diode_} [$master getName]
}

proc is_wire {master} {
    regexp {__(buf|inv|clkbuf|clkinv|bufinv|bufbuf|dlygate|clkdlybuf|dlymetal|conb)} [$master getName]
}

proc is_flop {master} {
    regexp {__sdf} [$master getName]
}

# The clock port reached from a flop's clock pin, or a reason why none is.
# The tree's delay cells count as buffers, since its taps balance with them.
# Clock gates are passed only where gated is set.
proc clock_port {iterm gated} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" "not connected"]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] ""]
            }
        }
        set drivers {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers $other
            }
        }
        if {[llength $drivers] != 1} {
            return [list "" "net [$net getName] has [llength $drivers] drivers"]
        }
        set driver [lindex $drivers 0]
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {__sdlclkp} $master]} {
            if {!$gated} {
                return [list "" "through the clock gate [[$driver getInst] getName]"]
            }
            set iterm [[$driver getInst] findITerm CLK]
            continue
        }
        if {![regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)[0-9a-z]*_\d+$} $master]} {
            return [list "" "through [[$driver getInst] getName] ($master)"]
        }
        set iterm [[$driver getInst] findITerm A]
        if {$iterm eq "NULL"} {
            return [list "" "[[$driver getInst] getName] has no input A"]
        }
    }
    return [list "" "no port within 64 stages"]
}

# Functional flops share leaf nets, so each net is traced once
proc flop_clock {iterm} {
    global traced
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return [list "" "not connected"]
    }
    set key [$net getName]
    if {![info exists traced($key)]} {
        set traced($key) [clock_port $iterm 1]
    }
    return $traced($key)
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

foreach name {SPARE_LEVEL SPARE_DB SPARE_RECORD SPARE_CHAINS SPARE_LIB SPARE_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach {name value} [list spare_distance $spare_distance spare_cells $spare_cells spare_ties $spare_ties] {
    if {![dict exists $value $level]} {
        stop "the plan's $name gives nothing for this level"
    }
}
set reach [dict get $spare_distance $level]

set revision_expected ""
if {$level eq "mte_top"} {
    if {![info exists ::env(SPARE_REVISION)] || ![regexp {^0x[0-9a-fA-F]{1,2}$} $::env(SPARE_REVISION)]} {
        stop "SPARE_REVISION is not set as a hexadecimal byte"
    }
    set revision_expected [expr {$::env(SPARE_REVISION)}]
}

foreach name {SPARE_DB SPARE_RECORD SPARE_CHAINS SPARE_LIB} {
    if {![file readable $::env($name)]} {
        stop "cannot read $::env($name)"
    }
}

# Record of the insertion
set record_clocks [dict create]
set record_count  ""
set channel [open $::env(SPARE_RECORD)]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {$record_count ne ""} {
        stop "$::env(SPARE_RECORD) line $line_number follows the clusters line"
    }
    if {[regexp {^cluster (\d+) (-?[0-9.]+) (-?[0-9.]+) (\S+)(?: (\S+))?$} $line -> number x y first second]} {
        if {[dict exists $record_clocks $number]} {
            stop "$::env(SPARE_RECORD) lists cluster $number twice"
        }
        dict set record_clocks $number [concat $first $second]
    } elseif {[regexp {^clusters (\d+)$} $line -> record_count]} {
    } else {
        stop "$::env(SPARE_RECORD) line $line_number cannot be read: $line"
    }
}
close $channel
if {$record_count eq ""} {
    stop "$::env(SPARE_RECORD) has no clusters line"
}
if {[dict size $record_clocks] != $record_count} {
    fault record "$::env(SPARE_RECORD) lists [dict size $record_clocks] clusters and counts $record_count"
}
for {set number 0} {$number < [dict size $record_clocks]} {incr number} {
    if {![dict exists $record_clocks $number]} {
        fault record "$::env(SPARE_RECORD) does not number its clusters 0 to [expr {[dict size $record_clocks] - 1}]"
        break
    }
}

# Flops of the scan chains
set chained [dict create]
set chains  0
set channel [open $::env(SPARE_CHAINS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 4} {
        stop "$::env(SPARE_CHAINS) has a chain without flops: $line"
    }
    foreach flop [lrange $fields 3 end] {
        dict set chained $flop [lindex $fields 0]
    }
    incr chains
}
close $channel
if {!$chains} {
    stop "$::env(SPARE_CHAINS) holds no chain"
}

# Spares that a metal-only change has used
set used      [dict create]
set used_file ""
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set used_file $::env(SPARE_USED)
    if {![file readable $used_file]} {
        stop "cannot read $used_file"
    }
    set channel [open $used_file]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        set fields [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
        if {[llength $fields] > 1} {
            stop "$used_file line $line_number holds more than one name: $line"
        }
        if {[llength $fields]} {
            dict set used [lindex $fields 0] $line_number
        }
    }
    close $channel
}
set relaxed [expr {[dict size $used] > 0}]

# Leakage of the typical corner
set leakage_unit ""
set leakage [dict create]
set cell ""
set channel [open $::env(SPARE_LIB)]
while {[gets $channel line] >= 0} {
    if {[string first cell $line] < 0 && [string first leakage_power_unit $line] < 0} {
        continue
    }
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;} $line -> value] && $cell ne ""
        && ![dict exists $leakage $cell]} {
        dict set leakage $cell $value
    }
    regexp {^\s*leakage_power_unit\s*:\s*"?(\d+)\s*(pW|nW|uW|mW|W)"?\s*;} $line -> leakage_scale leakage_unit
}
close $channel
if {$leakage_unit eq ""} {
    stop "$::env(SPARE_LIB) gives no leakage_power_unit"
}
set to_uw [expr {$leakage_scale * [dict get {pW 1e-6 nW 1e-3 uW 1.0 mW 1e3 W 1e6} $leakage_unit]}]

if {[catch {read_db $::env(SPARE_DB)} message]} {
    stop "cannot read $::env(SPARE_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$::env(SPARE_DB) holds no design"
}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

set mix [dict create {*}[dict get $spare_cells $level]]
dict set mix $spare_tie [dict get $spare_ties $level]

# Spares by cluster, logic cells, functional flops, macros and the
# design's own area
set members     [dict create]
set spares      [dict create]
set logic       {}
set flops       {}
set macros      {}
set design_area 0.0
set unplaced    0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[string match spare_* $name]} {
        set status [$inst getPlacementStatus]
        if {$status ne "FIRM"} {
            fault firm "$name is $status, not FIRM"
        }
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {[string match spare_* $name]} {
        if {![regexp {^spare_(\d+)_(.+)_(\d+)$} $name -> number short copy]} {
            fault naming "$name is not named as a spare of a cluster"
            continue
        }
        set expected [expr {$short eq "tie" ? $spare_tie : "sky130_fd_sc_hd__$short"}]
        if {[$master getName] ne $expected} {
            fault naming "$name is a [$master getName], not a $expected"
        }
        dict lappend members $number $inst
        dict set spares $name $number
        continue
    }
    if {[is_physical $master]} {
        continue
    }
    set design_area [expr {$design_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[is_flop $master]} {
        lappend flops $inst
    }
    if {![is_wire $master] && ![is_diode $master]} {
        lappend logic $inst
    }
}
if {$unplaced} {
    fault placement "$unplaced standard cells are not placed"
}
if {![llength $logic]} {
    stop "no placed logic cell"
}
dict for {name line_number} $used {
    if {![dict exists $spares $name]} {
        fault used "$name ($used_file line $line_number) is not a spare cell of the layout"
    }
}

# Clusters against the record
foreach number [lsort -integer [dict keys $members]] {
    if {![dict exists $record_clocks $number]} {
        fault record "cluster $number is placed but not in $::env(SPARE_RECORD)"
    }
}
foreach number [lsort -integer [dict keys $record_clocks]] {
    if {![dict exists $members $number]} {
        fault record "cluster $number of $::env(SPARE_RECORD) has no cells in the layout"
    }
}

# --------------------------------------------------------------------------
# Mix and spread
# --------------------------------------------------------------------------

set clusters [dict create]
foreach number [lsort -integer [dict keys $members]] {
    set cells [dict get $members $number]

    set counts [dict create]
    foreach inst $cells {
        dict incr counts [[$inst getMaster] getName]
    }
    set complete 1
    foreach master [lsort [dict keys [dict merge $mix $counts]]] {
        set want [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
        set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$have != $want} {
            fault mix "cluster $number holds $have $master, the mix $want"
            set complete 0
        }
    }

    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $cells]}]
    set cy [expr {$sum_y / [llength $cells]}]
    set spread 0.0
    foreach inst $cells {
        lassign [centre $inst] x y
        set far [manhattan $cx $cy $x $y]
        set spread [expr {max($spread, $far)}]
        if {$far > [dict get $spare_spread $level]} {
            fault spread [format "%s lies %.2f um (Manhattan) from the centre of cluster %d, more than %.1f um" \
                              [$inst getName] $far $number [dict get $spare_spread $level]]
        }
    }

    set count_used 0
    foreach inst $cells {
        if {[dict exists $used [$inst getName]]} {
            incr count_used
        }
    }
    dict set clusters $number [dict create x $cx y $cy spread $spread complete $complete unused [expr {!$count_used}] \
                                   cells [llength $cells] used $count_used]
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# Macros, and the whole row of hardened blocks with the channels between
set keepouts {}
set rows     [dict create]
foreach macro $macros {
    set box [box_of $macro]
    lappend keepouts [list [grown $box $spare_macro_margin] "within $spare_macro_margin um of [$macro getName]"]
    set master_name [[$macro getMaster] getName]
    if {[lsearch -exact $spare_row_macros $master_name] >= 0} {
        dict lappend rows [list $master_name [lindex $box 1]] $box
    }
}
dict for {key row} $rows {
    lassign $key master_name row_y
    set x0 [tcl::mathfunc::min {*}[lmap box $row {lindex $box 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $row {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $row {lindex $box 3}]]
    lappend keepouts [list [grown [list $x0 $row_y $x1 $y1] $spare_macro_margin] \
                          [format "within %.1f um of the row of %d %s blocks at y %.2f um" \
                               $spare_macro_margin [llength $row] $master_name $row_y]]
}

# Held cells by name, and at the top the flops behind each lane's seg_ready
set held {}
foreach pattern $spare_held_cells {
    set matched 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend held $inst
            incr matched
        }
    }
    if {$level eq "mte_top" && !$matched} {
        fault keepout "no cell matches the held group $pattern"
    }
}
set lanes 0
foreach macro $macros {
    set pin [$macro findITerm seg_ready]
    if {$pin eq "NULL"} {
        continue
    }
    incr lanes
    set loads 0
    foreach iterm [others $pin] {
        if {[$iterm getTypeName] eq "dbITerm" && [$iterm isInputSignal]} {
            lappend held [$iterm getInst]
            incr loads
        }
    }
    if {!$loads} {
        fault keepout "[$macro getName]/seg_ready has no load"
    }
}
if {$level eq "mte_top" && !$lanes} {
    fault keepout "no macro has a seg_ready pin"
}
foreach inst $held {
    lappend keepouts [list [grown [box_of $inst] $spare_held_margin] "within $spare_held_margin um of held cell [$inst getName]"]
}

set core [$block getCoreArea]
set inside [grown [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] [expr {-$spare_edge_margin}]]
lassign $inside inside_x0 inside_y0 inside_x1 inside_y1

dict for {number cells} $members {
    foreach inst $cells {
        set box [box_of $inst]
        lassign $box x0 y0 x1 y1
        if {$x0 < $inside_x0 || $y0 < $inside_y0 || $x1 > $inside_x1 || $y1 > $inside_y1} {
            fault keepout "[$inst getName] lies within $spare_edge_margin um of the core's edge"
        }
        foreach keepout $keepouts {
            if {[overlaps $box [lindex $keepout 0]]} {
                fault keepout "[$inst getName] lies [lindex $keepout 1]"
                break
            }
        }
    }
}

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------

# Unused spare flops on a clock port, for the reach of functional flops
set spare_flops {}

dict for {number cells} $members {
    set clocks [expr {[dict exists $record_clocks $number] ? [dict get $record_clocks $number] : {}}]
    set unused [dict get $clusters $number unused]
    foreach inst $cells {
        set name   [$inst getName]
        set master [$inst getMaster]
        set flop   [is_flop $master]

        if {!$flop && ![$inst isDoNotTouch]} {
            fault dont_touch "$name is not dont_touch"
        }
        if {[dict exists $used $name]} {
            continue
        }
        if {$flop && [dict exists $chained $name]} {
            fault chain "$name is in scan chain [dict get $chained $name]"
        }

        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]

            # Ties: LO feeds this cluster's spares alone, HI feeds only
            # spares that a change has used
            if {[$master getName] eq $spare_tie} {
                set fanout 0
                foreach other [others $iterm] {
                    if {[$other getTypeName] ne "dbITerm"} {
                        fault tie "[pin_name $iterm] reaches the port [$other getName]"
                        set unused 0
                        continue
                    }
                    set load [[$other getInst] getName]
                    if {![dict exists $spares $load]} {
                        fault tie "[pin_name $iterm] reaches $load, which is not a spare"
                        set unused 0
                    } elseif {[dict get $spares $load] != $number} {
                        fault tie "[pin_name $iterm] reaches $load of another cluster"
                        set unused 0
                    } elseif {$pin eq "HI" && ![dict exists $used $load]} {
                        set unused 0
                    }
                    if {[$other isInputSignal]} {
                        incr fanout
                    }
                }
                if {$fanout > $spare_tie_fanout} {
                    fault tie "[pin_name $iterm] drives $fanout inputs, more than $spare_tie_fanout"
                }
                continue
            }

            if {[$iterm isOutputSignal]} {
                if {[llength [others $iterm]]} {
                    fault output "[pin_name $iterm] is connected"
                    set unused 0
                }
                continue
            }
            if {![$iterm isInputSignal]} {
                fault input "[pin_name $iterm] is neither input nor output"
                continue
            }

            # Flop n on clock n of the record, or on its last
            if {$flop && $pin eq "CLK"} {
                lassign [clock_port $iterm 0] port reason
                if {$port ne ""} {
                    lappend spare_flops [concat $port [centre $inst]]
                }
                if {![llength $clocks]} {
                    continue
                }
                regexp {_(\d+)$} $name -> copy
                set clock [lindex $clocks [expr {min($copy, [llength $clocks] - 1)}]]
                if {$port eq ""} {
                    fault clock "[pin_name $iterm] does not reach clock port $clock, $reason"
                } elseif {$port ne $clock} {
                    fault clock "[pin_name $iterm] reaches $port, not $clock of the record"
                }
                continue
            }

            # Every other input on a LO output of this cluster's ties
            set drivers {}
            foreach other [others $iterm] {
                if {[$other getTypeName] ne "dbITerm" || [$other isOutputSignal]} {
                    lappend drivers $other
                }
            }
            set tied 0
            if {[llength $drivers] == 1 && [[lindex $drivers 0] getTypeName] eq "dbITerm"} {
                set driver [lindex $drivers 0]
                set tied [expr {[[$driver getMTerm] getName] eq "LO"
                                && [regexp "^spare_${number}_tie_\\d+\$" [[$driver getInst] getName]]}]
            }
            if {!$tied} {
                set net [$iterm getNet]
                set on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
                fault input "[pin_name $iterm] is on $on, not on a LO output of a tie of cluster $number"
                set unused 0
            }
        }
    }
    dict set clusters $number unused $unused
}

if {$relaxed} {
    puts [format "spares %s: %d cells of %s are used, so the distance rules are reported as figures and not checked" \
              $level [dict size $used] $used_file]
}

# --------------------------------------------------------------------------
# Distance to a full cluster
# --------------------------------------------------------------------------

set full {}
dict for {number cluster} $clusters {
    if {[dict get $cluster complete] && [dict get $cluster unused]} {
        lappend full [list [dict get $cluster x] [dict get $cluster y]]
    }
}

set farthest      0.0
set farthest_cell ""
set beyond        0
if {![llength $full]} {
    fault distance "no full cluster"
} else {
    foreach inst $logic {
        lassign [centre $inst] x y
        set nearest 1e12
        foreach point $full {
            set nearest [expr {min($nearest, [manhattan $x $y {*}$point])}]
        }
        if {$nearest > $reach} {
            incr beyond
        }
        if {$nearest > $farthest} {
            set farthest      $nearest
            set farthest_cell [$inst getName]
        }
    }
    if {$beyond && !$relaxed} {
        fault distance [format "%d logic cells lie more than %.0f um (Manhattan) from a full cluster, farthest %s at %.1f um" \
                            $beyond $reach $farthest_cell $farthest]
    }
}

# --------------------------------------------------------------------------
# Reach of spare flops
# --------------------------------------------------------------------------

# Every functional flop within the distance of a spare flop on its own
# clock, both traced to the port (through clock gates for functional flops)
set flop_domains [dict create]
set flop_beyond  [dict create]
set flop_worst   0.0
set flop_worst_cell  ""
set flop_worst_clock ""
foreach inst $flops {
    lassign [flop_clock [$inst findITerm CLK]] port reason
    if {$port eq ""} {
        fault flop_clock "[$inst getName]/CLK reaches no clock port, $reason"
        continue
    }
    dict incr flop_domains $port
    lassign [centre $inst] x y
    set nearest 1e12
    foreach spare $spare_flops {
        lassign $spare spare_port spare_x spare_y
        if {$spare_port eq $port} {
            set nearest [expr {min($nearest, [manhattan $x $y $spare_x $spare_y])}]
        }
    }
    if {$nearest > $reach} {
        dict incr flop_beyond $port
    }
    if {$nearest > $flop_worst} {
        set flop_worst       $nearest
        set flop_worst_cell  [$inst getName]
        set flop_worst_clock $port
    }
}
if {![dict size $flop_domains]} {
    fault flop_clock "no functional flop reaches a clock port"
}
set flop_worst_text [expr {$flop_worst >= 1e12 ? "none on its clock" : [format "%.1f um" $flop_worst]}]
set flop_beyond_total 0
dict for {port count} $flop_beyond {
    incr flop_beyond_total $count
}
if {$flop_beyond_total && !$relaxed} {
    fault flop_reach [format "%d functional flops lie more than %.0f um (Manhattan) from a spare flop on their clock (%s), worst %s on %s at %s" \
                          $flop_beyond_total $reach [join [lmap {port count} $flop_beyond {list $port $count}] {, }] \
                          $flop_worst_cell $flop_worst_clock $flop_worst_text]
}

# --------------------------------------------------------------------------
# Revision
# --------------------------------------------------------------------------

set revision_read ""
if {$level eq "mte_top"} {
    set bits [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {^u_regs\.u_revision\.g_bit\[(\d+)\]\.u_tie$} $name -> bit]} {
            continue
        }
        if {[dict exists $bits $bit]} {
            fault revision "revision bit $bit has two tie cells"
        }
        dict set bits $bit $inst
    }

    set revision_read 0
    for {set bit 0} {$bit < 8} {incr bit} {
        if {![dict exists $bits $bit]} {
            fault revision "revision bit $bit has no tie cell"
            set revision_read ""
            continue
        }
        set inst [dict get $bits $bit]
        if {[[$inst getMaster] getName] ne $spare_tie} {
            fault revision "[$inst getName] is a [[$inst getMaster] getName], not a $spare_tie"
            set revision_read ""
            continue
        }
        set driven {}
        foreach pin {HI LO} {
            foreach other [others [$inst findITerm $pin]] {
                if {[$other getTypeName] eq "dbITerm" && [$other isInputSignal]} {
                    lappend driven $pin
                    break
                }
            }
        }
        if {[llength $driven] != 1} {
            fault revision "revision bit $bit drives loads from [expr {[llength $driven] ? "both HI and LO" : "neither HI nor LO"}]"
            set revision_read ""
            continue
        }
        if {$revision_read ne "" && $driven eq "HI"} {
            set revision_read [expr {$revision_read | (1 << $bit)}]
        }
    }
    if {$revision_read ne "" && $revision_read != $revision_expected} {
        fault revision [format "revision reads 0x%02X, expected 0x%02X" $revision_read $revision_expected]
    }
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

set table {}
lappend table "# Generated by scripts/check_spares.tcl from $::env(SPARE_DB) (make check-spares). Do not edit."
lappend table ""
lappend table "Spare cells of $level, with leakage at the typical corner ([file tail $::env(SPARE_LIB)])."
lappend table ""
lappend table [format "%-24s %7s %12s %14s" "Cell (sky130_fd_sc_hd__)" Count "Area (um2)" "Leakage (uW)"]

set totals [dict create]
dict for {number cells} $members {
    foreach inst $cells {
        dict incr totals [[$inst getMaster] getName]
    }
}
set total_count   0
set total_area    0.0
set total_leakage 0.0
foreach master_name [lsort [dict keys [dict merge $mix $totals]]] {
    set count [expr {[dict exists $totals $master_name] ? [dict get $totals $master_name] : 0}]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fault table "$master_name is not in the database's libraries"
        continue
    }
    set area [expr {$count * [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![dict exists $leakage $master_name]} {
        fault table "$::env(SPARE_LIB) gives no cell_leakage_power for $master_name"
        continue
    }
    set power [expr {$count * [dict get $leakage $master_name] * $to_uw}]
    lappend table [format "%-24s %7d %12.2f %14.3e" [regsub {^sky130_fd_sc_hd__} $master_name {}] $count $area $power]
    incr total_count $count
    set total_area    [expr {$total_area + $area}]
    set total_leakage [expr {$total_leakage + $power}]
}
lappend table [format "%-24s %7d %12.2f %14.3e" Total $total_count $total_area $total_leakage]
lappend table ""

set share [expr {$design_area > 0 ? 100.0 * $total_area / $design_area : 0.0}]
lappend table "The design's cell area takes every placed standard cell but taps, decaps, fills and spares."
lappend table "Antenna diodes count as design cells."
lappend table ""
lappend table [format "%-34s %12.2f" "Design cell area (um2)" $design_area]
lappend table [format "%-34s %12.2f" "Spare cell area (um2)" $total_area]
lappend table [format "%-34s %12.2f" "Spare share of design area (%)" $share]
lappend table ""

lappend table "Each cluster's centre is the mean of its cells' centres. Spread and every distance below are Manhattan."
lappend table ""
lappend table [format "%7s %10s %10s  %-18s %5s %4s %4s %11s" Cluster "x (um)" "y (um)" Clocks Cells Used Full "Spread (um)"]
dict for {number cluster} [lsort -integer -stride 2 -index 0 $clusters] {
    set clocks [expr {[dict exists $record_clocks $number] ? [join [dict get $record_clocks $number] ,] : "-"}]
    set is_full [expr {[dict get $cluster complete] && [dict get $cluster unused] ? "yes" : "no"}]
    lappend table [format "%7d %10.2f %10.2f  %-18s %5d %4d %4s %11.1f" $number [dict get $cluster x] [dict get $cluster y] \
                       $clocks [dict get $cluster cells] [dict get $cluster used] $is_full [dict get $cluster spread]]
}
lappend table ""
lappend table [format "%-34s %12d" "Rows of hardened blocks kept out" [dict size $rows]]
lappend table [format "%-34s %12d" "Held cells kept out" [llength $held]]
lappend table [format "%-34s %12s" "Distance limit (um)" [format %.1f $reach]]
lappend table [format "%-34s %12s  %s" "Farthest logic cell (um)" [format %.1f $farthest] $farthest_cell]
lappend table [format "%-34s %12d" "Logic cells beyond the limit" $beyond]
lappend table [format "%-34s %12s  %s %s" "Farthest flop from a spare flop" $flop_worst_text $flop_worst_cell $flop_worst_clock]
dict for {port count} $flop_domains {
    set far [expr {[dict exists $flop_beyond $port] ? [dict get $flop_beyond $port] : 0}]
    lappend table [format "%-34s %12s" "Flops on $port, beyond the limit" "$count, $far"]
}
if {$relaxed} {
    lappend table ""
    lappend table "[dict size $used] spares are used ([file tail $used_file]), so the distances are figures and not checked."
}
if {$level eq "mte_top"} {
    set shown unreadable
    if {$revision_read ne ""} {
        set shown [format "0x%02X" $revision_read]
    }
    lappend table ""
    lappend table [format "%-34s %12s" "Revision read" $shown]
    lappend table [format "%-34s %12s" "Revision expected" [format "0x%02X" $revision_expected]]
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set total_faults 0
dict for {kind count} $faults {
    incr total_faults $count
}
if {$total_faults} {
    set verdict "spares $level: $total_faults faults ([join [lmap {kind count} $faults {list $kind $count}] {, }]): FAIL"
} else {
    set verdict [format "spares %s: %d full clusters, logic within %.1f um of one and flops within %s of a spare flop on their clock (Manhattan, limit %.0f um), spares %.2f%% of design cell area: PASS" \
                     $level [llength $full] $farthest $flop_worst_text $reach $share]
}
lappend table "" $verdict

set channel [open $::env(SPARE_TABLE) w]
puts $channel [join $table \n]
close $channel

puts $verdict
exit [expr {$total_faults > 0}]
