# ==========================================================================
# flat_design.tcl : both levels linked flat, with parasitics and constraints
# ==========================================================================

proc flat_fail {message} {
    puts "flat: FAIL, $message"
    exit 1
}

foreach name {FLAT_TOP FLAT_LANE FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_SDC
              FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flat_fail "$name is not set"
    }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) \
                     $::env(FLAT_SDC)] {
    if {![file readable $file]} {
        flat_fail "cannot read $file"
    }
}

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

# Timing needs no LEF: cells and macros link from their Liberty, and the
# lane from its own netlist, in place of its timing model
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set lanes [get_cells * -filter "ref_name == $::env(FLAT_LANE)"]
if {![llength $lanes]} {
    flat_fail "no instance of $::env(FLAT_LANE) in $::env(FLAT_TOP)"
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Port budgets count from the propagated tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# OpenSTA times a load that the constraints set after the parasitics
# wrongly until they are read again, so the top's file is read once more
read_spef $::env(FLAT_TOP_SPEF)

# Drivers without parasitics are nets without wire (open outputs, tie
# cells at macro pins). Spare cells' outputs are open by plan, and the spare
# check holds them so; they are counted apart. A wrong file or instance
# path leaves thousands of others, so over 1% of the nets stops the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> flat_found]} {
    flat_fail "no parasitic annotation report"
}
set flat_listed 0
set flat_spare_outputs 0
set listing 0
foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ unannotated drivers} $line]} {
        set listing 1
        continue
    }
    if {!$listing || ![regexp {^\s+(\S+)\s*$} $line -> driver]} {
        continue
    }
    incr flat_listed
    if {[regexp {(^|/)spare_[^/]*/[A-Z]+$} $driver]} {
        incr flat_spare_outputs
    }
}
if {$flat_listed != $flat_found} {
    flat_fail "the annotation report lists $flat_listed of its $flat_found unannotated drivers"
}
set flat_unannotated [expr {$flat_found - $flat_spare_outputs}]
set flat_nets [llength [get_nets -hierarchical *]]
if {$flat_unannotated > 0.01 * $flat_nets} {
    flat_fail "$flat_unannotated of $flat_nets nets have no parasitics"
}

set flat_name "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
puts "flat $flat_name: [llength $lanes] lanes, $flat_nets nets, $flat_unannotated drivers without parasitics\
      and $flat_spare_outputs open spare outputs"
