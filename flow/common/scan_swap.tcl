# ==========================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ==========================================================================

# Each flop keeps its name, place and connections. SCE joins scan_en, and
# SCD loops back to the flop's own Q until the chains are stitched, which
# holds every flop in shift and loads each Q as its chain will.
proc swap_scan_flops {} {
    set block   [ord::get_db_block]
    set scan_en [$block findNet scan_en]
    set swapped 0

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {__e?df} [$master getName]]} {
            continue
        }
        set twin [scan_twin $master]
        if {$twin eq ""} {
            error "no scan flop replaces [$master getName] ([$inst getName])"
        }

        set name  [$inst getName]
        set nets  {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient   [$inst getOrient]
        set status   [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $scan_en
        [$scan findITerm SCD] connect [dict get $nets Q]
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}
