# ==========================================================================
# nets.tcl : pins, loads, slews and clocks of every signal net
# ==========================================================================

set out  $::env(EM_OUT)
set mode $::env(EM_MODE)
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(EM_MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(EM_LIBS) {
    read_liberty $lib
}
read_def $::env(EM_DEF)
read_spef $::env(EM_SPEF)
foreach sdc $::env(EM_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# Ports that the mode holds at one level switch between modes, and their
# trees are timed for that switch
foreach name $::env(EM_FREE_PORTS) {
    unset_case_analysis [get_ports $name]
}

set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ {}} $name]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# One line a net, then one a pin: role, name, box (database units), lowest
# pin layer, Liberty capacitance (pF), smaller slew (ns), the clocks that
# reach it, its cell and whether timing holds it constant. A port's box is its pin's; an output port's load is the net's
# pin capacitance that no instance pin accounts for.
set file [open $out/nets_$mode.tsv w]
puts $file "# units [$block getDefUnits]"
set count 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set name [plain [$net getName]]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
        puts "Error: net $name is not known to timing"
        exit 1
    }
    set routed [expr {[$net getWire] ne "NULL"}]
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    puts $file [join [list net $name $type $routed $rule] \t]
    incr count

    set instance_load 0.0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set mterm [$iterm getMTerm]
        set pin_name "[plain [$inst getName]]/[$mterm getName]"
        set pin [sta::find_pin "[$inst getName]/[$mterm getName]"]
        set layer ""
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set candidate [[$geometry getTechLayer] getName]
                if {$layer eq "" || [[$geometry getTechLayer] getRoutingLevel] < [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]} {
                    set layer $candidate
                }
            }
        }
        set box [$iterm getBBox]
        set io [$iterm getIoType]
        set role [expr {$io eq "OUTPUT" ? "driver" : ($io eq "INOUT" ? "inout" : "load")}]
        set capacitance 0.0
        set slew ""
        set clocks ""
        set origin ""
        if {$pin ne "NULL"} {
            set origin [lindex [get_property $pin activity] 2]
            set port [get_property $pin liberty_port]
            if {$port ne "" && $role ne "driver"} {
                set capacitance [get_property $port capacitance]
                set instance_load [expr {$instance_load + $capacitance}]
            }
            set slew [get_property $pin slew_min]
            set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
        }
        puts $file [join [list pin $role $pin_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layer \
            $capacitance $slew $clocks [[$inst getMaster] getName] $origin] \t]
    }
    foreach bterm [$net getBTerms] {
        set port [get_ports [$bterm getName]]
        set direction [get_property $port direction]
        set role [expr {$direction eq "input" ? "driver" : "load"}]
        set capacitance 0.0
        if {$role eq "load"} {
            set capacitance [expr {max(0.0, [get_property [get_nets [$net getName]] pin_capacitance] - $instance_load)}]
        }
        set layer ""
        set box [$bterm getBBox]
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] { set layer [[$pin_box getTechLayer] getName] }
        }
        set clocks [join [lmap clock [get_property $port clocks] {get_name $clock}] ,]
        puts $file [join [list pin $role [plain [$bterm getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layer \
            $capacitance [get_property $port slew_min] $clocks port [lindex [get_property $port activity] 2]] \t]
    }
}
close $file
puts "em nets: [$block getName] mode $mode, $count nets written"
