# ==========================================================================
# metal_eco.tcl : netlist edits of the metal-only change
# ==========================================================================

source flow/common/setup.tcl

set folder $::env(ECO_FOLDER)
read_db $::env(ECO_BASE)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

# Each line names a net to create, or a pin to take off its net or put on
# one; a name that matches nothing stops the stage. Spares and ties are
# dont_touch, which is lifted for each edit and set again after it.
proc eco_edit {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set nets [list [$iterm getNet] $net]
    set held_nets {}
    foreach item $nets {
        if {$item ne "NULL" && $item ne "" && [$item isDoNotTouch]} {
            lappend held_nets $item
            $item setDoNotTouch 0
        }
    }
    if {$net eq ""} {
        $iterm disconnect
    } else {
        $iterm connect $net
    }
    foreach item $held_nets {
        $item setDoNotTouch 1
    }
    $inst setDoNotTouch $held
}

proc eco_iterm {block instance pin} {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "metal eco: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal eco: $instance has no pin $pin"
    }
    return $iterm
}

set touched [dict create]
set lost    [dict create]
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set words [split $line " "]
    switch -- [lindex $words 0] {
        net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                error "metal eco: net $name exists already"
            }
            odb::dbNet_create $block $name
            dict set touched $name 1
        }
        disconnect {
            set iterm [eco_iterm $block [lindex $words 1] [lindex $words 2]]
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set touched [$net getName] 1
                dict set lost [$net getName] 1
            }
            eco_edit $iterm ""
        }
        connect {
            set iterm [eco_iterm $block [lindex $words 1] [lindex $words 2]]
            set net [$block findNet [lindex $words 3]]
            if {$net eq "NULL"} {
                error "metal eco: no net [lindex $words 3]"
            }
            if {[$iterm getNet] ne "NULL"} {
                error "metal eco: [lindex $words 1]/[lindex $words 2] is still on [[$iterm getNet] getName]"
            }
            eco_edit $iterm $net
            dict set touched [$net getName] 1
        }
        default {
            error "metal eco: unknown edit: $line"
        }
    }
}
close $channel

# --------------------------------------------------------------------------
# Nets that lost a pin lose their wiring. A net that only gains pins keeps
# its wiring, which the router extends, so that its upper metal stays.
# --------------------------------------------------------------------------

set names [lsort [dict keys $touched]]
set channel [open $folder/changed_nets.txt w]
set kept 0
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        if {[dict exists $lost $name]} {
            odb::dbWire_destroy [$net getWire]
        } else {
            incr kept
        }
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        error "metal eco: net $name is left without pins"
    }
    puts $channel $name
}
close $channel
puts "mte_top metal eco: [llength $names] nets changed, $kept of them keep their wiring and gain pins"

# Flags that DEF does not carry, for the stage that reads the routes back
set channel [open $folder/attributes.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $channel "dont_touch [$inst getName]"
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
        puts $channel "firm [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $channel "net_dont_touch [$net getName]"
    }
}
close $channel

write_db  $folder/patched.odb
write_def $folder/patched.def
