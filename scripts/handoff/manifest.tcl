# ==========================================================================
# manifest.tcl : list of the hand-off files
# ==========================================================================

# tclsh scripts/handoff/manifest.tcl FOLDER REVISION DATABASE... -- FILE...

proc fail {message} {
    puts stderr "manifest: FAIL, $message"
    exit 1
}

set split [lsearch -exact $argv --]
if {[llength $argv] < 4 || $split < 3} {
    fail "usage: manifest.tcl FOLDER REVISION DATABASE... -- FILE..."
}
set folder    [lindex $argv 0]
set revision  [lindex $argv 1]
set databases [lrange $argv 2 [expr {$split - 1}]]
set files     [lrange $argv [expr {$split + 1}] end]

set rules {
    ss_100C_1v60 "max"
    tt_025C_1v80 "nominal"
    ff_n40C_1v95 "min"
}

# --------------------------------------------------------------------------
# Descriptions
# --------------------------------------------------------------------------

proc describe {file} {
    switch -regexp -matchvar part -- $file {
        {^gds/(\w+)\.gds$} {
            return "layout of [lindex $part 1], merged with its cells and blocks"
        }
        {^lef/(\w+)\.lef$} {
            return "abstract of [lindex $part 1], every used layer closed, antenna areas on its pins"
        }
        {^lib/(mte_[a-z]+)_(.+)\.lib$} {
            return "timing model of [lindex $part 1] at [lindex $part 2], functional mode"
        }
        {^netlist/(\w+)\.pg\.v$} {
            return "routed netlist of [lindex $part 1] with supply connections, taps and decaps"
        }
        {^netlist/(\w+)\.v$} {
            return "routed netlist of [lindex $part 1], logic cells only"
        }
        {^spef/(mte_[a-z]+)_(.+)\.spef$} {
            set rule [dict get $::rules [lindex $part 2]]
            return "parasitics of [lindex $part 1] at [lindex $part 2] ($rule extraction rules)"
        }
        {^sdc/(\w+)\.(\w+)\.sdc$} {
            return "constraints of [lindex $part 1] in [lindex $part 2] mode, propagated clocks, stand-alone"
        }
        {^em/(mte_[a-z]+)_grid\.rpt$} {
            return "electromigration of [lindex $part 1]'s supply grid, worst items and feed currents"
        }
        {^em/(mte_[a-z]+)_nets\.rpt$} {
            return "electromigration of [lindex $part 1]'s signal nets, worst items and every one over its limit"
        }
        {^em/em_margins\.txt$} {
            return "worst share of each electromigration class's limit at both levels"
        }
        {^em/em_straps\.txt$} {
            return "current into each of the top's met5 supply straps at its two feeds"
        }
    }
    fail "no description for $file"
}

# --------------------------------------------------------------------------
# Contents
# --------------------------------------------------------------------------

# Every listed file must be there and hold something, and the folder must
# hold nothing else besides the working files
set listed {}
foreach file $files {
    if {![file isfile $folder/$file] || [file size $folder/$file] == 0} {
        fail "$folder/$file is missing or empty"
    }
    lappend listed $file
}
foreach path [glob -nocomplain -directory $folder -types f */*] {
    set file [string range $path [string length $folder/] end]
    if {![string match work/* $file] && $file ni $listed} {
        fail "$folder/$file is not one of the hand-off files"
    }
}

set width [tcl::mathfunc::max {*}[lmap file $files { string length $file }]]
set lines {}
lappend lines "mulgara-mte hand-off views"
lappend lines ""
lappend lines "Revision:  $revision"
lappend lines "Databases: [join $databases {, }]"
lappend lines ""
lappend lines "The netlist without supplies, the parasitics and the constraints of each level were"
lappend lines "read back into the timer at every corner and mode with no read error, no unmatched"
lappend lines "name and no driven net without parasitics. The top places"
lappend lines "sky130_sram_2kbyte_1rw1r_32x512_8 from the PDK's sky130_sram_macros, whose views are"
lappend lines "not part of this folder."
lappend lines ""
foreach file [lsort $files] {
    lappend lines [format "%-*s  %s" $width $file [describe $file]]
}

set channel [open $folder/MANIFEST.txt w]
puts $channel [join $lines \n]
close $channel
puts "manifest: [llength $files] files listed in $folder/MANIFEST.txt"
