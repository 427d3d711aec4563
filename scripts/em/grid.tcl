# ==========================================================================
# grid.tcl : supply grid shapes, power and EM solve of a level
# ==========================================================================

# EM_STEP shapes writes the grid's wires, vias and macro pins; power writes
# the power of one corner; solve writes each supply net's currents.

set step   $::env(EM_STEP)
set out    $::env(EM_OUT)
set volts  $::env(EM_VOLTS)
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

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [expr {double([$block getDefUnits])}]

proc microns {value} {
    return [format %.4f [expr {$value / $::micron}]]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# --------------------------------------------------------------------------
# Shapes
# --------------------------------------------------------------------------

# A via's cuts are counted on its cut layer; a macro's supply pins are
# written in the level's coordinates, with the instance that owns them
proc via_cuts {via} {
    set cuts 0
    set cut_layer ""
    set layers {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$layer getName]
        } else {
            lappend layers [$layer getName]
        }
    }
    return [list $cut_layer $cuts [lsort -unique $layers]]
}

if {$step eq "shapes"} {
    foreach net_name {vccd1 vssd1} {
        set net  [$block findNet $net_name]
        set file [open $out/shapes_$net_name.tsv w]
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    lassign [via_cuts $via] cut_layer cuts layers
                    puts $file [join [list via $cut_layer [join $layers ,] $cuts {*}[box_microns $box] -] \t]
                } else {
                    puts $file [join [list wire [[$box getTechLayer] getName] - - {*}[box_microns $box] -] \t]
                }
            }
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne $net} continue
                set transform [$inst getTransform]
                foreach pin [[$iterm getMTerm] getMPins] {
                    foreach geometry [$pin getGeometry] {
                        set rect [odb::Rect]
                        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                        $transform apply $rect
                        puts $file [join [list pin [[$geometry getTechLayer] getName] [[$inst getMaster] getName] - \
                            {*}[box_microns $rect] [$inst getName]] \t]
                    }
                }
            }
        }
        close $file
    }
    set file [open $out/macros.tsv w]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [$inst getOrigin] x y
        puts $file [join [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns $x] [microns $y] \
            [microns [[$inst getMaster] getWidth]] [microns [[$inst getMaster] getHeight]]] \t]
    }
    close $file
    puts "em grid shapes: [$block getName] written"
    exit
}

# --------------------------------------------------------------------------
# Timing and activity
# --------------------------------------------------------------------------

read_spef $::env(EM_SPEF)
foreach sdc $::env(EM_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# The workload's activity comes as rate (transitions per second) and duty
# for each pin, named instance.pin; the scan shift case toggles every
# flop's output once a shift cycle and lets timing carry it through logic
set case $::env(EM_CASE)
if {$case eq "workload"} {
    set rates [dict create]
    set file [open $::env(EM_ACTIVITY)]
    while {[gets $file line] >= 0} {
        if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} continue
        dict set rates [string map {\\ {}} $name] [list $rate $duty]
    }
    close $file
    set count 0
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {}} [get_full_name $pin]]
        set dot [string last / $name]
        set key "[string range $name 0 [expr {$dot - 1}]].[string range $name [expr {$dot + 1}] end]"
        if {![dict exists $rates $key]} continue
        lassign [dict get $rates $key] rate duty
        set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
        incr count
    }
    foreach port [get_ports *] {
        set name [string map {\\ {}} [get_full_name $port]]
        if {![dict exists $rates $name] || [get_property $port direction] ne "input"} continue
        if {[llength [get_property $port clocks]]} continue
        lassign [dict get $rates $name] rate duty
        set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
        incr count
    }
    if {$count == 0} {
        puts "Error: no activity matched a pin"
        exit 1
    }
    puts "em grid activity: $count pins and ports from the workload"
} elseif {$case eq "shift"} {
    set period [expr {double($::env(EM_SHIFT_PERIOD))}]
    set_power_activity -global -density [expr {1.0 / $period}] -duty 0.5
    set_power_activity -input -density [expr {1.0 / $period}] -duty 0.5
    foreach name {scan_en scan_mode} {
        set port [get_ports -quiet $name]
        if {[llength $port]} { set_power_activity -input_ports $port -density 0 -duty 1 }
    }
    puts "em grid activity: every net switching once every [format %.1f $period] ns"
} else {
    puts "Error: unknown case $case"
    exit 1
}

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

set powers [dict create]
set macro_power [expr {[info exists ::env(EM_MACRO_POWER)] ? $::env(EM_MACRO_POWER) : ""}]
foreach {name watts} $macro_power {
    dict set powers $name $watts
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $powers [$inst getName]]} {
        puts "Error: macro [$inst getName] has no power given"
        exit 1
    }
}

set total 0.0
set file [open $out/power_$case.tsv w]
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[dict exists $powers $name]} {
        set watts [dict get $powers $name]
        puts $file "$name\t$watts"
    } else {
        set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    }
    set total [expr {$total + $watts}]
}
puts $file "total\t$total"
close $file
puts [format "em grid power: %s %s %.4f W at %.2f V" [$block getName] $case $total $volts]

if {$step eq "power"} { exit }

# --------------------------------------------------------------------------
# Solve
# --------------------------------------------------------------------------

# Via resistances of the kit's nominal technology LEF, which the flow's
# technology file lacks
foreach {layer ohms} {mcon 9.30 via 4.50 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

dict for {name watts} $powers {
    set_pdnsim_inst_power -inst $name -power $watts
}

set_pdnsim_net_voltage -net vccd1 -voltage $volts
set_pdnsim_net_voltage -net vssd1 -voltage 0
foreach net_name {vccd1 vssd1} {
    analyze_power_grid -net $net_name -vsrc $::env(EM_FEEDS)/$net_name.vsrc -enable_em \
        -em_outfile $out/${case}_$net_name.em.csv
}
puts "em grid solve: [$block getName] $case done"
