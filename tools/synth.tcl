# ==========================================================================
# synth.tcl : gatesyn synthesis of one level
# ==========================================================================

# The Makefile names the design, its files and the outputs
set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set netlist $::env(SYNTH_NETLIST)
set_thread_count $::env(SYNTH_THREADS)
file mkdir $out

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The slow cell library comes first, because it sets the units
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

set_dont_use $::env(DONT_USE_CELLS)

# --------------------------------------------------------------------------
# Rules
# --------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that the layout pairs
# with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set read_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# Late paths are timed longer than the constraints say, by the margin of
# the Makefile's SYNTH_LATE_DERATE
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay -net_delay

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results
report_results         > $out/results.rpt
report_cell_usage      > $out/cells.rpt
report_checks -path_count 5 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $netlist
