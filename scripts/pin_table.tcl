# ==========================================================================
# pin_table.tcl : pin tables of the top and the lane
# ==========================================================================

# tclsh scripts/pin_table.tcl top ROUTED.def OUT.rst
# tclsh scripts/pin_table.tcl lane ABSTRACT.lef OUT.rst [SIGNOFF.toml]

proc fail {message} {
    puts stderr "pin_table: $message"
    exit 1
}

if {[llength $argv] ni {3 4} || [lindex $argv 0] ni {top lane}} {
    fail "usage: pin_table.tcl top ROUTED.def OUT.rst | lane ABSTRACT.lef OUT.rst \[SIGNOFF.toml\]"
}
lassign $argv kind source output budgets

# Bits of one bus more than this far apart (um) get rows of their own
set bus_gap 50.0

# A pin's center lies within this distance (um) of its edge
set edge_reach 2.0

# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

# Each reader gives the design's name, its width and height (um), and one
# dict for each pin: name, direction, use, layer, and the rectangles of its
# shapes as {x1 y1 x2 y2} in um, origin at the southwest corner.

# A rectangle of the DEF's PINS section, turned by the pin's orientation
# and moved to its placement
proc place_rectangle {box orient x y} {
    lassign $box x1 y1 x2 y2
    switch -- $orient {
        N  { set corners [list $x1 $y1 $x2 $y2] }
        S  { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x2}] [expr {-$y2}]] }
        W  { set corners [list [expr {-$y1}] $x1 [expr {-$y2}] $x2] }
        E  { set corners [list $y1 [expr {-$x1}] $y2 [expr {-$x2}]] }
        FN { set corners [list [expr {-$x1}] $y1 [expr {-$x2}] $y2] }
        FS { set corners [list $x1 [expr {-$y1}] $x2 [expr {-$y2}]] }
        FW { set corners [list $y1 $x1 $y2 $x2] }
        FE { set corners [list [expr {-$y1}] [expr {-$x1}] [expr {-$y2}] [expr {-$x2}]] }
        default { fail "pin orientation $orient is not known" }
    }
    lassign $corners a b c d
    list [expr {min($a, $c) + $x}] [expr {min($b, $d) + $y}] [expr {max($a, $c) + $x}] [expr {max($b, $d) + $y}]
}

proc read_def {path} {
    set channel [open $path]
    set design ""
    set units  ""
    set die    ""
    set text   ""
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            regexp {^DESIGN\s+(\S+)} $line -> design
            regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
            regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x1 die_y1 die_x2 die_y2
            if {[regexp {^PINS\s} $line]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^END PINS} $line]} {
            break
        }
        append text $line " "
    }
    close $channel
    if {$design eq "" || $units eq "" || ![info exists die_x2] || $text eq ""} {
        fail "$path: no DESIGN, UNITS, DIEAREA or PINS section"
    }
    if {$die_x1 != 0 || $die_y1 != 0} {
        fail "$path: the die does not start at the origin"
    }

    set pins {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        if {![regexp {^- (\S+)} $statement -> name]} {
            fail "$path: unparsed pin statement '[string range $statement 0 60]'"
        }
        set direction INOUT
        set use SIGNAL
        regexp {\+ DIRECTION (\w+)} $statement -> direction
        regexp {\+ USE (\w+)} $statement -> use

        # Each PORT holds shapes and one placement. A pin of one port may
        # leave the keyword out.
        set ports [lrange [split [regsub -all {\+ PORT} $statement "\x01"] "\x01"] 1 end]
        if {![llength $ports]} {
            set ports [list $statement]
        }
        set shapes {}
        set layer ""
        foreach port $ports {
            if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)} $port -> x y orient]} {
                fail "$path: pin $name has a port without placement"
            }
            foreach {- port_layer x1 y1 x2 y2} [regexp -all -inline \
                    {\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port] {
                set box [place_rectangle [list $x1 $y1 $x2 $y2] $orient $x $y]
                lappend shapes [lmap value $box { expr {double($value) / $units} }]
                if {$layer eq ""} {
                    set layer $port_layer
                }
            }
        }
        if {![llength $shapes]} {
            fail "$path: pin $name has no shape"
        }
        lappend pins [dict create name $name direction $direction use $use layer $layer shapes $shapes]
    }
    list $design [expr {double($die_x2) / $units}] [expr {double($die_y2) / $units}] $pins
}

proc read_lef {path} {
    set channel [open $path]
    set design ""
    set pins   {}
    set pin    ""
    set layer  ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$design eq "" && [regexp {^MACRO (\S+)} $line -> design]} {
            continue
        }
        regexp {^SIZE (\S+) BY (\S+) ;} $line -> width height
        if {[regexp {^PIN (\S+)} $line -> name]} {
            set pin [dict create name $name direction INOUT use SIGNAL layer "" shapes {}]
            set layer ""
            continue
        }
        if {$pin eq ""} {
            continue
        }
        if {[regexp {^DIRECTION (\w+)} $line -> value]} {
            dict set pin direction $value
        } elseif {[regexp {^USE (\w+)} $line -> value]} {
            dict set pin use $value
        } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
            if {[dict get $pin layer] eq ""} {
                dict set pin layer $layer
            }
        } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            dict lappend pin shapes [list $x1 $y1 $x2 $y2]
        } elseif {[regexp "^END [string map {[ \\[ ] \\]} [dict get $pin name]]\$" $line]} {
            if {![llength [dict get $pin shapes]]} {
                fail "$path: pin [dict get $pin name] has no shape"
            }
            lappend pins $pin
            set pin ""
        }
    }
    close $channel
    if {$design eq "" || ![info exists width] || ![llength $pins]} {
        fail "$path: no MACRO, SIZE or PIN"
    }
    list $design $width $height $pins
}

# --------------------------------------------------------------------------
# Sides and positions
# --------------------------------------------------------------------------

# The edge that a signal pin's first shape lies on, and the position of its
# center along that edge (x on the south and north edges, y on the others)
proc edge_position {pin width height} {
    lassign [lindex [dict get $pin shapes] 0] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set reach $::edge_reach
    if {$y <= $reach} {
        return [list south $x]
    }
    if {$y >= $height - $reach} {
        return [list north $x]
    }
    if {$x <= $reach} {
        return [list west $y]
    }
    if {$x >= $width - $reach} {
        return [list east $y]
    }
    fail "pin [dict get $pin name] at ($x, $y) lies on no edge"
}

# --------------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------------

# Indices as ranges, highest first: 13 12 ... 2 0 gives 13:2,0
proc index_ranges {indices} {
    set indices [lsort -integer -decreasing -unique $indices]
    set parts {}
    set high [lindex $indices 0]
    set low  $high
    foreach index [lrange $indices 1 end] {
        if {$index == $low - 1} {
            set low $index
            continue
        }
        lappend parts [expr {$high == $low ? $high : "$high:$low"}]
        set high $index
        set low  $index
    }
    lappend parts [expr {$high == $low ? $high : "$high:$low"}]
    join $parts ,
}

proc direction_word {direction} {
    dict get {INPUT in OUTPUT out INOUT inout FEEDTHRU feedthrough} $direction
}

# One row for each single pin, and for each run of bus bits on one edge and
# layer whose neighbours lie within the bus gap of each other
proc signal_rows {pins width height} {
    set groups [dict create]
    foreach pin $pins {
        lassign [edge_position $pin $width $height] side position
        set name [dict get $pin name]
        set index ""
        if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            set base $name
        }
        set key [list $base [dict get $pin direction] $side [dict get $pin layer]]
        dict lappend groups $key [list $position $index]
    }

    set rows {}
    dict for {key bits} $groups {
        lassign $key base direction side layer
        set bits [lsort -real -index 0 $bits]
        set run [list [lindex $bits 0]]
        foreach bit [lrange $bits 1 end] {
            if {[lindex $bit 0] - [lindex $run end 0] > $::bus_gap} {
                lappend rows [bus_row $base $direction $side $layer $run]
                set run {}
            }
            lappend run $bit
        }
        lappend rows [bus_row $base $direction $side $layer $run]
    }

    set side_order {west 0 south 1 east 2 north 3}
    lsort -command [list compare_rows $side_order] $rows
}

proc compare_rows {side_order left right} {
    set by_side [expr {[dict get $side_order [lindex $left 2]] - [dict get $side_order [lindex $right 2]]}]
    if {$by_side} {
        return $by_side
    }
    expr {[lindex $left 6] < [lindex $right 6] ? -1 : [lindex $left 6] > [lindex $right 6]}
}

# {pin direction side layer position order first_position}
proc bus_row {base direction side layer run} {
    set first [lindex $run 0 0]
    set last  [lindex $run end 0]
    set indices [lmap bit $run { lindex $bit 1 }]
    if {[lindex $indices 0] eq ""} {
        return [list $base [direction_word $direction] $side $layer [format %.2f $first] -- $first]
    }
    set name "$base\[[index_ranges $indices]\]"
    if {[llength $run] == 1} {
        return [list $name [direction_word $direction] $side $layer [format %.2f $first] -- $first]
    }
    set rising 1
    set falling 1
    foreach previous [lrange $indices 0 end-1] next [lrange $indices 1 end] {
        if {$next <= $previous} {
            set rising 0
        }
        if {$next >= $previous} {
            set falling 0
        }
    }
    set order [expr {$rising ? "rising" : ($falling ? "falling" : "mixed")}]
    list $name [direction_word $direction] $side $layer [format "%.2f to %.2f" $first $last] $order $first
}

# Functional port budgets of a sign-off configuration, in its order: one
# {patterns direction minimum maximum} for each [[timing.port]] entry
proc read_budgets {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set entries {}
    foreach block [lrange [split [regsub -all {\[\[timing\.port\]\]} $text "\x01"] "\x01"] 1 end] {
        set block [lindex [split [regsub {\n\[} $block "\x02\["] "\x02"] 0]
        if {![regexp -line {^name\s*=\s*\[(.*)\]} $block -> names]} {
            continue
        }
        if {[regexp -line {^modes\s*=\s*\[(.*)\]} $block -> modes] && [string first {"func"} $modes] < 0} {
            continue
        }
        set patterns [regexp -all -inline {[^",\s]+} $names]
        foreach {key direction} {input_ns in output_ns out} {
            if {[regexp -line "^$key\\s*=\\s*\\\[(\\S+),\\s*(\\S+)\\\]" $block -> minimum maximum]} {
                lappend entries [list $patterns $direction $minimum $maximum]
            }
        }
    }
    if {![llength $entries]} {
        fail "no functional port budget in $path"
    }
    return $entries
}

# Budget of a pin, "minimum / maximum", from the first entry that names it
proc pin_budget {entries name direction} {
    foreach entry $entries {
        lassign $entry patterns kind minimum maximum
        if {$kind ne $direction} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return "$minimum / $maximum"
            }
        }
    }
    return --
}

# {pin layer straps extent}
proc supply_rows {pins} {
    set rows {}
    foreach pin $pins {
        set shapes [dict get $pin shapes]
        set xs [concat {*}[lmap box $shapes { list [lindex $box 0] [lindex $box 2] }]]
        set ys [concat {*}[lmap box $shapes { list [lindex $box 1] [lindex $box 3] }]]
        set extent [format "x %.2f to %.2f, y %.2f to %.2f" \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
            [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
        lappend rows [list [dict get $pin name] [dict get $pin layer] [llength $shapes] $extent]
    }
    lsort -index 0 $rows
}

# --------------------------------------------------------------------------
# Document
# --------------------------------------------------------------------------

proc rst_table {header rows} {
    set widths [lmap title $header { string length $title }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set format [join [lmap width $widths { string cat "%-" $width s }] "  "]
    set lines [list $rule [string trimright [format $format {*}$header]] $rule]
    foreach row $rows {
        lappend lines [string trimright [format $format {*}$row]]
    }
    lappend lines $rule
    join $lines \n
}

proc wrap {text {width 78}} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > $width} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    join $lines \n
}

proc heading {text mark} {
    string cat $text \n [string repeat $mark [string length $text]]
}

if {$kind eq "top"} {
    lassign [read_def $source] design width height pins
} else {
    lassign [read_lef $source] design width height pins
}

set signals  {}
set supplies {}
foreach pin $pins {
    if {[dict get $pin use] in {POWER GROUND}} {
        lappend supplies $pin
    } else {
        lappend signals $pin
    }
}
set rows [signal_rows $signals $width $height]
set script [file join scripts [file tail [info script]]]
set size [format "%.2f x %.2f um" $width $height]

set text {}
lappend text ".."
lappend text "   [string repeat = 74]"
lappend text "   [file tail $output] : pin placement of $design"
lappend text "   [string repeat = 74]"
lappend text ""
lappend text ".. Generated by $script from [file tail $source] (make pin-tables). Do not edit."
lappend text ""
lappend text [string repeat = [string length "$design pin placement"]]
lappend text "$design pin placement"
lappend text [string repeat = [string length "$design pin placement"]]
lappend text ""

set origin [expr {$kind eq "top" ? "die" : "outline"}]
set from   [expr {$kind eq "top" ? "routed layout" : "abstract that the top reads"}]
set title  [expr {$kind eq "top" ? "Position (um)" : "Offset (um)"}]
lappend text [heading "1 Signal pins" =] ""
lappend text [wrap "The $origin of $design is $size, with its origin at the southwest corner.\
    Its signal pins are listed edge by edge in the following table, taken from the $from.\
    The [string tolower [lindex $title 0]] is that of the pin's center along its edge,\
    which is x on the south and north edges and y on the west and east edges."]
lappend text ""
lappend text [wrap "Bits of a bus that lie within [format %.0f $bus_gap] um of each other share a row.\
    The order tells whether the bit index rises or falls along the edge, or neither.\
    The exact place of every bit is given by the hand-off abstract."]
lappend text ""
if {$budgets eq ""} {
    lappend text [rst_table [list Pin Dir Side Layer $title Order] [lmap row $rows { lrange $row 0 5 }]]
} else {
    set entries [read_budgets $budgets]
    lappend text [wrap "The budget column gives each pin's functional port budget from\
        [file tail $budgets], minimum and maximum in ns, counted from the mean clock arrival at the\
        lane's registers."]
    lappend text ""
    set table {}
    foreach row $rows {
        set name [regsub {\[.*$} [lindex $row 0] ""]
        lappend table [concat [lrange $row 0 5] [list [pin_budget $entries $name [lindex $row 1]]]]
    }
    lappend text [rst_table [list Pin Dir Side Layer $title Order "Budget (ns)"] $table]
}
lappend text ""

lappend text [heading "2 Supply pins" =] ""
lappend text [wrap "The supply pins are the straps of the power grid, listed in the following\
    table with the extent of their shapes."]
lappend text ""
lappend text [rst_table {Pin Layer Straps Extent} [supply_rows $supplies]]

set channel [open $output w]
puts $channel [join $text \n]
close $channel
puts "pin_table: [llength $signals] signal pins of $design in [llength $rows] rows, [llength $supplies] supply pins,\
      written to $output"
