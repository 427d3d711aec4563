# ==========================================================================
# handoff_layout.tcl : hand-off DEF, netlists and abstract of a level
# ==========================================================================

source flow/common/setup.tcl

set level $::env(HANDOFF_LEVEL)
set out   $::env(HANDOFF_OUT)
set work  $::env(HANDOFF_WORK)

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "$::env(HANDOFF_DB) holds [$block getName], not $level"
}

# --------------------------------------------------------------------------
# Layout and netlists
# --------------------------------------------------------------------------

write_def $work/$level.def

# The plain netlist is for timing and simulation, so cells without logic are
# left out. The netlist with supplies keeps taps and decaps, which LVS and
# power analysis see, and leaves out only the fill.
set fill     {sky130_fd_sc_hd__fill_*}
set physical [concat $fill {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*}]
write_verilog -remove_cells $physical $out/netlist/$level.v
write_verilog -include_pwr_gnd -remove_cells $fill $out/netlist/$level.pg.v

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# Every layer that the level uses is closed over its whole outline
set written $work/$level.abstract.lef
write_abstract_lef -bloat_occupied_layers $written

# --------------------------------------------------------------------------
# Antenna areas of the pins
# --------------------------------------------------------------------------

# Gate area is the sum over the cell inputs on the pin's net, and diffusion
# area the sum over the cell outputs, both from the cells' own LEF.
proc pin_antenna_areas {bterm} {
    set gate 0.0
    set diffusion 0.0
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return [list 0.0 0.0 0]
    }
    set pins [$net getITerms]
    foreach iterm $pins {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] in {INPUT INOUT}} {
            set model [$mterm getDefaultAntennaModel]
            if {$model ne "NULL"} {
                foreach entry [$model getGateArea] {
                    set gate [expr {$gate + [lindex $entry 0]}]
                }
            }
        }
        if {[$mterm getIoType] in {OUTPUT INOUT}} {
            foreach entry [$mterm getDiffArea] {
                set diffusion [expr {$diffusion + [lindex $entry 0]}]
            }
        }
    }
    list $gate $diffusion [llength $pins]
}

# The abstract writer gives both areas in the present tool version. A pin
# left without them gets the sums above, so that the level above can check
# antennas on the nets into this one.
set given   0
set added   0
set unwired {}
set lines   {}
set pin     ""
set channel [open $written]
foreach line [split [read $channel] \n] {
    lappend lines $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set has_gate 0
        set has_diffusion 0
        continue
    }
    if {$pin eq ""} {
        continue
    }
    if {[regexp {^\s*ANTENNAGATEAREA} $line]} {
        set has_gate 1
    }
    if {[regexp {^\s*ANTENNADIFFAREA} $line]} {
        set has_diffusion 1
    }
    if {[regexp {^\s*PORT\s*$} $line]} {
        set bterm [$block findBTerm $pin]
        if {$bterm ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
            lassign [pin_antenna_areas $bterm] gate diffusion count
            set extra {}
            if {!$has_gate && $gate > 0} {
                lappend extra [format "    ANTENNAGATEAREA %.6f ;" $gate]
            }
            if {!$has_diffusion && $diffusion > 0} {
                lappend extra [format "    ANTENNADIFFAREA %.6f ;" $diffusion]
            }
            if {[llength $extra]} {
                set lines [linsert $lines end-1 {*}$extra]
                incr added
            } elseif {$has_gate || $has_diffusion} {
                incr given
            } elseif {$count == 0} {
                lappend unwired $pin
            } else {
                error "$level pin $pin: no antenna area in the abstract or in its cells"
            }
        }
        set pin ""
    }
}
close $channel

set channel [open $out/lef/$level.lef w]
puts -nonewline $channel [join $lines \n]
close $channel

puts "$level abstract: $given pins with antenna areas from the writer, $added completed,\
      [llength $unwired] connected to no cell ([join $unwired { }])"
