# ==========================================================================
# eco_measure.tcl : transitions and slack of a metal-only change, routed
# ==========================================================================

source flow/common/setup.tcl

set folder $::env(ECO_FOLDER)
read_db $folder/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/mte_top.func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_SLOW_RULES) -for_timing

# Each changed net: its driver and the worst transition on its pins at ss
set out [open $folder/measured.txt w]
puts $out "# net, driver, worst transition on its pins (ns), ss, routed and extracted"
foreach name [split [string trim [exec cat $folder/changed_nets.txt]] "\n"] {
    set net [$block findNet $name]
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {[llength $pin] != 1} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$driver ne ""} {
        puts $out [format "%s %s %.4f" $name $driver $worst]
    }
}

# Setup slack at the changed registers
set channel [open $::env(ECO_REGISTERS)]
while {[gets $channel name] >= 0} {
    if {$name eq ""} {
        continue
    }
    set paths [find_timing_paths -to [get_pins [string map {[ \\[ ] \\]} $name]/D] -path_delay max]
    puts $out [format "slack %s %.4f" $name [get_property [lindex $paths 0] slack]]
}
close $channel
close $out
puts "mte_top eco measure: [exec grep -vc {^#} $folder/measured.txt] lines"
