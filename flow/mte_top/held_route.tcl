# ==========================================================================
# held_route.tcl : routing of the changed nets with every other net held
# ==========================================================================

set folder $::env(ECO_FOLDER)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $folder/patched.def
set block [ord::get_db_block]

set changed [dict create]
set channel [open $folder/changed_nets.txt]
while {[gets $channel name] >= 0} {
    dict set changed $name 1
}
close $channel

# --------------------------------------------------------------------------
# Held nets
# --------------------------------------------------------------------------

# Every other net's wiring becomes special wiring of the same shapes, which
# the router takes as fixed metal. It is never written back: the splice
# takes only the changed nets from this session.
set held 0
set held_nets {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    lappend held_nets $net
    if {$wire eq "NULL"} {
        $net setSpecial
        incr held
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "mte_top held route: $held nets held, [dict size $changed] nets to route"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# The changed nets keep to the lowest metals, so that fewer masks change.
# The router may reach up to the highest metal that a kept wire uses, since
# it routes anew a net with wire above its top layer, but new wire keeps to
# the lowest ones.
set layers $::env(ECO_LAYERS)
set top_layer [lindex [split $layers -] 1]
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            set layer [[$shape getTechLayer] getName]
            if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
                set top_layer $layer
            }
        }
    }
}
foreach name [dict keys $changed] {
    set_net_routing -layers $layers $name
}
puts "mte_top held route: new wire on $layers, kept wire up to $top_layer"
set_routing_layers -signal [lindex [split $layers -] 0]-$top_layer
global_route -congestion_report_file $folder/congestion.rpt
detailed_route -bottom_routing_layer [lindex [split $layers -] 0] -top_routing_layer $top_layer \
    -bridge_antennas -no_timing -output_drc $folder/route_drc.rpt
# Only the changed nets leave this session, so the held wiring is dropped
# before the DEF is written
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $folder/routed_changed.def
