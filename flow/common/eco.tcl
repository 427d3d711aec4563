# ==========================================================================
# eco.tcl : repair on the routed database, fill and final views
# ==========================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/macro_pins.tcl

set level   $::env(ECO_LEVEL)
set folder  build/$level
set top     $::env(ECO_TOP_LAYER)
file mkdir $folder/eco

read_db $folder/routed.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-$top

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# Each corner with its own rules, as sign-off extracts them
foreach {corner rules} [list ss_100C_1v60 $::env(RCX_SLOW_RULES) ff_n40C_1v95 $::env(RCX_FAST_RULES)] {
    extract_parasitics -ext_model_file $rules
    write_spef $folder/eco/$corner.spef
}
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $folder/eco/$corner.spef
}
report_stage $folder/reports eco_before

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

set block [ord::get_db_block]
proc cell_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    return $places
}

# Cells of the paths that miss setup, other than registers and clock cells
proc failing_path_cells {block} {
    sta::redirect_string_begin
    report_checks -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1 -format full
    set report [sta::redirect_string_end]
    set cells {}
    foreach line [split $report "\n"] {
        if {![regexp {\s(\S+)/[A-Z0-9_]+ \((sky130_fd_sc_hd__\S+)\)} $line -> name master]} {
            continue
        }
        if {[regexp {__(s?df|s?dl|clk|conb|diode)} $master]} {
            continue
        }
        set inst [$block findInst [string map {"\\" ""} $name]]
        if {$inst ne "NULL"} {
            lappend cells $inst
        }
    }
    return [lsort -unique $cells]
}

# Unchanged cells are locked while the repair runs
proc lock_cells {block from to} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq $from} {
            $inst setPlacementStatus $to
        }
    }
}

# Drivers of the nets over a slew or load limit
proc limit_drivers {block} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set violators [sta::redirect_string_end]
    set drivers {}
    foreach line [split $violators "\n"] {
        if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst [string map {"\\" ""} $inst_name]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                lappend drivers [$other getInst]
            }
        }
    }
    return [lsort -unique $drivers]
}

# New and resized cells are legalized around the others, and every net
# that touches them, or a cell that legalizing moved, is routed again.
# Returns the added, resized and removed cells against the masters before
# the repair.
proc route_changes {block before top report {places {}}} {
    set after   [cell_masters $block]
    set added   {}
    set resized {}
    set removed {}
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            lappend added "$name $master"
        } elseif {[dict get $before $name] ne $master} {
            lappend resized "$name [dict get $before $name] -> $master"
        }
    }
    dict for {name master} $before {
        if {![dict exists $after $name]} {
            lappend removed "$name $master"
        }
    }
    set touched {}
    set insts {}
    foreach entry [concat $added $resized] {
        lappend insts [$block findInst [lindex $entry 0]]
    }
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    set changes [expr {[llength $added] + [llength $resized] + [llength $removed]}]
    if {$changes > 0} {
        detailed_placement
        dict for {name place} $places {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst getLocation] eq $place} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set touched [$net getName] $net
                }
            }
        }
        dict for {name net} $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    lock_cells $block LOCKED PLACED
    global_route -end_incremental

    # A repair that changes no cell can still take a net's wires away
    # (GRT-1347), so a net of two pins or more without wires also asks for
    # detailed routing
    set bare 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" \
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr bare
        }
    }
    if {$changes > 0 || $bare > 0} {
        detailed_route -bottom_routing_layer met1 -top_routing_layer $top -output_drc $report
    }
    list $added $resized $removed [dict size $touched]
}

set before [cell_masters $block]
lock_cells $block PLACED LOCKED
global_route -start_incremental
if {[file exists flow/$level/lane_budgets.tcl]} {
    source flow/$level/lane_budgets.tcl
    repair_lane_budgets $folder/reports/lane_budgets.rpt
}
# Static test inputs hold a constant under the constraints, and repair
# would pass their nets by, so their slew is repaired with the case off
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 5
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup
repair_timing -hold -hold_margin 0.05
set pin_buffers [buffer_far_macro_pins sky130_sram_* sky130_fd_sc_hd__buf_2]
puts "$level eco: [llength $pin_buffers] SRAM pins driven from across their macro buffered"
lassign [route_changes $block $before $top $folder/reports/eco_drc.rpt] added resized removed rerouted

# --------------------------------------------------------------------------
# Second round on the new routes
# --------------------------------------------------------------------------

# The first round judged the nets of its new cells on estimates. Once they
# are routed and extracted, a slew or load still over its limit is repaired
# again on the real parasitics, for up to three more rounds, since each
# round's new routes are only estimated until the next extraction.
if {[llength $added] + [llength $resized] + [llength $removed] > 0} {
    set ::drv_stage second
    set ::drv_openroad 0
    source flow/common/drv_repair.tcl
}
set changes [expr {[llength $added] + [llength $resized] + [llength $removed]}]

# --------------------------------------------------------------------------
# EM loads on the extracted routes
# --------------------------------------------------------------------------

# The flow's cell libraries hold each output pin to the load that keeps its
# pin wire within the EM limit, and the EM check counts every coupling
# capacitance twice (specification section 19.3). Each round of the repair
# (flow/common/em_repair.tcl) reads the slow corner's extraction by
# sign-off's extractor (flow/common/em_extract.tcl) with its couplings
# doubled, to find the drivers over their EM load and by how much. It then
# reads the layout tool's own extraction back, gives each of those drivers'
# pins a load limit that much below its present load, and the repair splits
# their nets. Slews are judged on the extraction as read for timing, so the
# doubled couplings add no slew buffers. Clock nets keep the trees that
# were built for them. A second pass follows the setup repair, whose new
# buffers may drive long nets.

# A driver is repaired from 90% of its EM load on, since the repair's new
# buffers are judged on the layout tool's extraction until the next round
set ::em_load_share 0.9
set ::em_strong_cells [get_lib_cells {sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12
    sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__bufbuf_* sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_8
    sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}]

# EM loads of the flow's libraries, by cell and pin (flow/common/em_bounds.py)
set ::em_bounds [dict create]
set table [open $::env(EM_BOUND_TABLE)]
foreach line [split [read $table] "\n"] {
    if {[regexp {^(\S+)\t(\S+)\t([0-9.]+)$} $line -> cell pin value]} {
        dict set ::em_bounds "$cell $pin" $value
    }
}
close $table
if {![dict size $::em_bounds]} {
    error "eco: no EM load in $::env(EM_BOUND_TABLE)"
}

# Driver pins over their load limit, each with its limit and load
proc load_violations {} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set report [sta::redirect_string_end]
    set found {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)/([^/\s]+)\s+(\S+)\s+(\S+)\s+-\S+\s+\(VIOLATED\)} $line -> inst pin limit load]} {
            lappend found [list [string map {"\\" ""} $inst] $pin $limit $load]
        }
    }
    return $found
}

# The slow corner extracted by OpenROAD, as sign-off extracts it
# (flow/common/em_extract.tcl), read with its couplings times factor
proc read_openroad_slow {folder factor} {
    write_def $folder/eco/em.def
    set ::env(EM_EXTRACT_DEF)  $folder/eco/em.def
    set ::env(EM_EXTRACT_SPEF) $folder/eco/em_ss_100C_1v60.spef
    exec {*}$::env(EM_EXTRACT) flow/common/em_extract.tcl > $folder/eco/em_extract.log 2>@1
    read_spef -corner ss_100C_1v60 -coupling_reduction_factor $factor $folder/eco/em_ss_100C_1v60.spef
}

proc read_extraction {folder suffix factor} {
    foreach {corner rules} [list ss_100C_1v60 $::env(RCX_SLOW_RULES) ff_n40C_1v95 $::env(RCX_FAST_RULES)] {
        extract_parasitics -ext_model_file $rules
        write_spef $folder/eco/$corner.$suffix.spef
        read_spef -corner $corner -coupling_reduction_factor $factor $folder/eco/$corner.$suffix.spef
    }
}

set ::em_pass 1
source flow/common/em_repair.tcl

# --------------------------------------------------------------------------
# Setup on the new routes
# --------------------------------------------------------------------------

# Slew buffers of the second round add their delay to every path through
# a long net, and that round repairs slew alone. A path that then misses
# setup on the extracted routes, or a net over a slew or load limit outside
# the clock trunks, is repaired once more on them, and its changed nets are
# routed again.
set round 0
while {$round < 3} {
    incr round
    foreach {corner rules} [list ss_100C_1v60 $::env(RCX_SLOW_RULES) ff_n40C_1v95 $::env(RCX_FAST_RULES)] {
        extract_parasitics -ext_model_file $rules
        write_spef $folder/eco/$corner.routed.spef
        read_spef -corner $corner $folder/eco/$corner.routed.spef
    }
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set over [lsearch -all -inline -not -regexp [lmap driver [limit_drivers $block] {$driver getName}] {^clk_(core|axi)_}]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    if {[sta::worst_slack -max] >= 0 && ![llength $over]} {
        break
    }
    puts [format "$level eco: setup %.3f ns and %d drivers over a slew or load limit on the new routes, repaired again (round %d)" \
        [sta::worst_slack -max] [llength $over] $round]
    set third  [cell_masters $block]
    set places [cell_places $block]
    lock_cells $block PLACED LOCKED

    # A locked cell keeps its size, so the cells of the failing paths are
    # freed, and every cell that legalizing then moves is routed again
    set freed [failing_path_cells $block]
    foreach inst $freed {
        $inst setPlacementStatus PLACED
    }
    puts "$level eco: [llength $freed] cells of the failing paths freed"
    global_route -start_incremental
    repair_timing -setup

    # A larger cell loads the net that drives it, so slew and load are
    # repaired after it
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 10 -cap_margin 5
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_timing -hold -hold_margin 0.05
    lassign [route_changes $block $third $top $folder/reports/eco_drc_setup$round.rpt $places] \
        added4 resized4 removed4 rerouted4
    set added    [concat $added $added4]
    set resized  [concat $resized $resized4]
    set removed  [concat $removed $removed4]
    set rerouted [expr {$rerouted + $rerouted4}]
}
set changes [expr {[llength $added] + [llength $resized] + [llength $removed]}]

# --------------------------------------------------------------------------
# EM loads after the setup repair
# --------------------------------------------------------------------------

set ::em_pass 2
source flow/common/em_repair.tcl

# The EM rounds judge the slews of their new nets on estimates, so slew
# and load limits are repaired once more on the extracted routes, the slow
# corner as sign-off extracts it
set ::drv_stage em
set ::drv_openroad 1
source flow/common/drv_repair.tcl

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# Nets routed again can break an antenna rule that their first routes met.
# Each round gives them diodes and routes them once more, for three rounds
# at most; the last check's report stands. A wire that runs over a macro to
# its pin has no rows for a diode near it, and its metal bridge only fits
# with a smaller margin, so rounds after the first keep 15% below the
# allowed ratios.

set round 0
while {$round < 3 && [check_antennas -report_file $folder/reports/antennas.rpt] > 0} {
    incr round
    set masters [cell_masters $block]
    lock_cells $block PLACED LOCKED
    global_route -start_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin [expr {$round == 1 ? 30 : 15}]
    lassign [route_changes $block $masters $top $folder/reports/eco_drc_antenna$round.rpt] \
        added3 resized3 removed3 rerouted3
    set added    [concat $added $added3]
    set rerouted [expr {$rerouted + $rerouted3}]
    puts "$level eco: antenna round $round, [llength $added3] diodes, $rerouted3 nets routed again"
}

# Antenna repair may add load buffers and route nets again, so slew and
# load limits are repaired once more, and the antenna check after it stands
set ::drv_stage antenna
source flow/common/drv_repair.tcl
set changes [expr {[llength $added] + [llength $resized] + [llength $removed]}]
check_antennas -report_file $folder/reports/antennas.rpt

# --------------------------------------------------------------------------
# Change record
# --------------------------------------------------------------------------

set file [open $folder/reports/eco.rpt w]
if {$changes == 0} {
    puts $file "$level eco: no cell added, resized or removed; routes unchanged"
} else {
    puts $file "$level eco: [llength $added] added, [llength $resized] resized, [llength $removed] removed, $rerouted nets routed again"
    foreach entry $added   { puts $file "added   $entry" }
    foreach entry $resized { puts $file "resized $entry" }
    foreach entry $removed { puts $file "removed $entry" }
}
close $file
puts [exec head -1 $folder/reports/eco.rpt]

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Plain fill only: decap cells placed after routing can break spacing to
# the wires above them
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db  $folder/final.odb
write_def $folder/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
    $folder/final.v

# --------------------------------------------------------------------------
# Timing on the routes
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_SLOW_RULES) -for_timing
report_stage $folder/reports routed
report_clock_stage $folder/reports routed
