# ==========================================================================
# float_input.tcl : bad case of the input check, one spare input left open
# ==========================================================================

read_db $::env(INPUTS_DB)
set block [ord::get_db_block]

# The named spare's first input pin leaves its net
set channel [open $::env(INPUTS_SPARES)]
set name [string trim [gets $channel]]
close $channel
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "float input: no instance $name"
}
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $inst setDoNotTouch 0
        $iterm disconnect
        puts "float input: [$inst getName]/[[$iterm getMTerm] getName] taken off its net"
        break
    }
}
write_db $::env(INPUTS_BAD_DB)
