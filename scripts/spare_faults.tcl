# ==========================================================================
# spare_faults.tcl : faulty copies of a layout's spare clusters
# ==========================================================================

foreach name {FAULT SPARE_DB SPARE_FAULT_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare faults: $name is not set"
        exit 1
    }
}

read_db $::env(SPARE_DB)
set block [ord::get_db_block]

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts "spare faults: the layout has no $name"
        exit 1
    }
    return $inst
}

switch -- $::env(FAULT) {
    no_cluster {
        # Cluster 0 gone, with its tie nets. Its gates and ties are
        # dont_touch, which the database would not delete.
        set removed 0
        foreach inst [$block getInsts] {
            if {[string match spare_0_* [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        foreach net [$block getNets] {
            if {[string match spare_0_tie_* [$net getName]]} {
                $net setDoNotTouch 0
                odb::dbNet_destroy $net
            }
        }
        if {!$removed} {
            puts "spare faults: the layout has no cluster 0"
            exit 1
        }
        puts "spare faults: $removed cells of cluster 0 removed"
    }
    untied {
        set inst [spare spare_0_nand2_2_0]
        if {[[$inst findITerm A] getNet] eq "NULL"} {
            puts "spare faults: spare_0_nand2_2_0/A is already open"
            exit 1
        }
        $inst setDoNotTouch 0
        [$inst findITerm A] disconnect
        $inst setDoNotTouch 1
        puts "spare faults: spare_0_nand2_2_0/A disconnected"
    }
    gated_clock {
        set gated ""
        foreach inst [$block getInsts] {
            if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
                set net [[$inst findITerm GCLK] getNet]
                if {$net ne "NULL"} {
                    set gated $net
                    break
                }
            }
        }
        if {$gated eq ""} {
            puts "spare faults: no clock gate drives a net"
            exit 1
        }
        set clock [[spare spare_0_sdfxtp_1_0] findITerm CLK]
        $clock disconnect
        $clock connect $gated
        puts "spare faults: spare_0_sdfxtp_1_0/CLK moved to [$gated getName], the output of [$inst getName]"
    }
    unfixed {
        set inst [spare spare_0_nand2_2_0]
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        puts "spare faults: spare_0_nand2_2_0 set PLACED"
    }
    default {
        puts "spare faults: no fault named $::env(FAULT)"
        exit 1
    }
}

file mkdir [file dirname $::env(SPARE_FAULT_DB)]
write_db $::env(SPARE_FAULT_DB)
