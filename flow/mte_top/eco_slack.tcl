# ==========================================================================
# eco_slack.tcl : setup slack of the changed registers in the release
# ==========================================================================

source flow/common/setup.tcl

set folder $::env(ECO_FOLDER)
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc constraints/mte_top.func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_SLOW_RULES) -for_timing

# One line a register: its name and the worst setup slack at its D pin
set channel [open $::env(ECO_REGISTERS)]
set out [open $folder/slack.txt w]
puts $out "# register, setup slack at D (ns), ss, release's routes"
while {[gets $channel name] >= 0} {
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
    if {[llength $pin] != 1} {
        error "eco slack: no D pin of $name"
    }
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] == 0} {
        error "eco slack: no path to $name/D"
    }
    puts $out [format "%s %.4f" $name [get_property [lindex $paths 0] slack]]
}
close $out
close $channel
puts "mte_top eco slack: [exec grep -vc {^#} $folder/slack.txt] registers timed"
