# Aquifer-DCF supply feed points

set nets {VDD VSS}
set strap_layer TopMetal1
set points_per_line 5

proc fail {message} {
    puts stderr "supply_feed: FAIL $message"
    exit 1
}

proc say {message} {
    puts stderr "supply_feed: $message"
}

# Write a length in microns as a TOML float
proc microns {value} {
    set text [string trimright [format %.3f $value] 0]
    if {[string index $text end] eq "."} {
        append text 0
    }
    return $text
}

# Read the TopMetal1 stripes of the supply nets from a DEF, up to the end of its special nets. Returns a dict
# of die {x0 y0 x1 y1}, rows {x0 x1}, units, and per net a list of {x width y_low y_high} in database units.
proc read_straps {path} {
    global nets strap_layer
    if {[catch {open $path} input]} {
        fail "cannot read $path"
    }
    set units ""
    set die ""
    set rows ""
    set section ""
    set statement ""
    set found_end 0
    foreach net $nets {
        set segments($net) {}
    }
    while {[gets $input line] >= 0} {
        set text [string trim $line]
        if {$section eq ""} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
                continue
            }
            if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
                set die [list $x0 $y0 $x1 $y1]
                continue
            }
            if {[regexp {^ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO (\d+) BY \d+ STEP (\d+)} $text -> x count step]} {
                set row_end [expr {$x + $count * $step}]
                if {$rows eq ""} {
                    set rows [list $x $row_end]
                } else {
                    set rows [list [expr {min($x, [lindex $rows 0])}] [expr {max($row_end, [lindex $rows 1])}]]
                }
                continue
            }
            if {[regexp {^SPECIALNETS } $text]} {
                set section special
            }
            continue
        }
        if {$text eq "END SPECIALNETS"} {
            set found_end 1
            break
        }

        # Gather one net's statement, which ends with a semicolon
        append statement " " $text
        if {[string index $text end] ne ";"} {
            continue
        }
        set tokens [regexp -all -inline {\S+} $statement]
        set statement ""
        set net [lindex $tokens 1]
        if {[lindex $tokens 0] ne "-" || $net ni $nets} {
            continue
        }
        set segments($net) [concat $segments($net) [stripe_segments $tokens]]
    }
    close $input
    if {$units eq "" || $die eq ""} {
        fail "$path has no UNITS or DIEAREA line"
    }
    if {$rows eq ""} {
        fail "$path has no ROW lines"
    }
    if {!$found_end} {
        fail "$path has no complete SPECIALNETS section"
    }

    set result [dict create die $die rows $rows units $units]
    foreach net $nets {
        dict set result $net [merge_straps $segments($net) $path $net]
    }
    return $result
}

# Walk the wiring of one special net and return its vertical TopMetal1 segments as {x width y_low y_high}.
# A via or a shape between two points ends a path.
proc stripe_segments {tokens} {
    global strap_layer
    set segments {}
    set layer ""
    set previous {}
    set count [llength $tokens]
    for {set index 0} {$index < $count} {incr index} {
        set token [lindex $tokens $index]
        if {$token in {ROUTED FIXED COVER NEW SHIELD}} {
            if {$token eq "SHIELD"} {
                incr index
            }
            set layer [lindex $tokens [incr index]]
            set width [lindex $tokens [incr index]]
            set previous {}
            continue
        }
        if {$token in {RECT VIRTUAL}} {
            while {[lindex $tokens [incr index]] ne ")" && $index < $count} {}
            set previous {}
            continue
        }
        if {$token ne "(" || $layer eq ""} {
            if {$token ni {+ SHAPE STYLE MASK} && ![string is integer -strict $token] && ![regexp {^[A-Z]+$} $token]} {
                set previous {}
            }
            continue
        }
        set x [lindex $tokens [incr index]]
        set y [lindex $tokens [incr index]]
        while {[lindex $tokens [incr index]] ne ")" && $index < $count} {}
        if {[llength $previous]} {
            if {$x eq "*"} {set x [lindex $previous 0]}
            if {$y eq "*"} {set y [lindex $previous 1]}
            if {$layer eq $strap_layer && $x == [lindex $previous 0] && $y != [lindex $previous 1]} {
                lappend segments [list $x $width [expr {min($y, [lindex $previous 1])}] [expr {max($y, [lindex $previous 1])}]]
            }
        }
        set previous [list $x $y]
    }
    return $segments
}

# Join touching segments at one x into straps, sorted by x
proc merge_straps {segments path net} {
    set straps {}
    foreach segment [lsort -integer -index 2 [lsort -integer -index 0 $segments]] {
        lassign $segment x width low high
        if {[llength $straps]} {
            lassign [lindex $straps end] last_x last_width last_low last_high
            if {$x == $last_x && $width == $last_width && $low <= $last_high} {
                lset straps end 3 [expr {max($high, $last_high)}]
                continue
            }
        }
        lappend straps [list $x $width $low $high]
    }
    set straps [lsort -integer -index 0 $straps]
    if {[llength $straps] < 2} {
        fail "$path: $net has [llength $straps] TopMetal1 straps"
    }
    return $straps
}

# Describe a strap in microns
proc strap_place {strap units} {
    if {![llength $strap]} {
        return "none"
    }
    lassign $strap x width low high
    set scale [expr {double($units)}]
    return "x [microns [expr {$x / $scale}]] width [microns [expr {$width / $scale}]] y [microns [expr {$low / $scale}]] to [microns [expr {$high / $scale}]]"
}

# Hold the straps of a net to one pitch across the whole width of the rows, so that a missing strap shows as
# a gap
proc check_straps {layout net path} {
    set straps [dict get $layout $net]
    set units [dict get $layout units]
    lassign [dict get $layout rows] rows_x0 rows_x1
    set pitch [expr {[lindex $straps 1 0] - [lindex $straps 0 0]}]
    for {set index 1} {$index < [llength $straps]} {incr index} {
        set previous [lindex $straps [expr {$index - 1}]]
        set strap [lindex $straps $index]
        if {[lindex $previous 0] == [lindex $strap 0]} {
            fail "$path: $net has two TopMetal1 pieces at x [microns [expr {[lindex $strap 0] / double($units)}]] with a gap between them"
        }
        set step [expr {[lindex $strap 0] - [lindex $previous 0]}]
        if {$step < $pitch} {
            set pitch $step
        }
    }
    for {set index 1} {$index < [llength $straps]} {incr index} {
        set step [expr {[lindex $straps $index 0] - [lindex $straps $index-1 0]}]
        if {$step != $pitch} {
            fail "$path: $net TopMetal1 strap missing between x [microns [expr {[lindex $straps $index-1 0] / double($units)}]] and [microns [expr {[lindex $straps $index 0] / double($units)}]] (pitch [microns [expr {$pitch / double($units)}]])"
        }
    }
    # Another strap at the pitch must not fit over the rows. The grid keeps its straps within the rows, which
    # end a few microns short of the die on every side.
    set half_width [expr {[lindex $straps 0 1] / 2}]
    if {[lindex $straps 0 0] - $pitch - $half_width >= $rows_x0} {
        fail "$path: $net TopMetal1 strap missing at the west edge (first at x [microns [expr {[lindex $straps 0 0] / double($units)}]])"
    }
    if {[lindex $straps end 0] + $pitch + $half_width <= $rows_x1} {
        fail "$path: $net TopMetal1 strap missing at the east edge (last at x [microns [expr {[lindex $straps end 0] / double($units)}]])"
    }
    say "$path: $net has [llength $straps] TopMetal1 straps at [microns [expr {$pitch / double($units)}]] um from x [microns [expr {[lindex $straps 0 0] / double($units)}]] to [microns [expr {[lindex $straps end 0] / double($units)}]]"
}

# Arguments
if {[llength $argv] < 2} {
    fail "usage: tclsh scripts/supply_feed.tcl CHIP_FEED DEF \[DEF ...\]"
}
set layouts [lassign $argv chip_feed]

# Chip straps
if {[catch {source $chip_feed} message]} {
    fail "cannot read $chip_feed: $message"
}
foreach name {chip_strap_layer chip_strap_width chip_strap_pitch} {
    if {![info exists $name]} {
        fail "$chip_feed sets no $name"
    }
}
foreach net $nets {
    if {![info exists chip_strap_first($net)] || ![info exists chip_strap_count($net)]} {
        fail "$chip_feed gives no first strap or count for $net"
    }
    set centres($net) {}
    for {set index 0} {$index < $chip_strap_count($net)} {incr index} {
        lappend centres($net) [expr {$chip_strap_first($net) + $index * $chip_strap_pitch}]
    }
}

# Layouts, each with the same straps
set reference ""
foreach path $layouts {
    say "reading $path"
    set layout [read_straps $path]
    foreach net $nets {
        check_straps $layout $net $path
    }
    if {$reference eq ""} {
        set reference $layout
        set reference_path $path
        continue
    }
    foreach key [concat die units $nets] {
        if {[dict get $layout $key] ne [dict get $reference $key]} {
            set ours [dict get $layout $key]
            set theirs [dict get $reference $key]
            set index 0
            while {[lindex $ours $index] eq [lindex $theirs $index]} {
                incr index
            }
            if {$key in $nets} {
                set theirs [strap_place [lindex $theirs $index] [dict get $layout units]]
                set ours [strap_place [lindex $ours $index] [dict get $layout units]]
            }
            fail "the $key straps differ between $reference_path and $path: $theirs against $ours"
        }
    }
}
set units [dict get $reference units]
lassign [dict get $reference die] die_x0 die_y0 die_x1 die_y1

# Each chip strap must lie inside the block and across the whole width of every strap of its net
set half_width [expr {$chip_strap_width / 2.0}]
foreach net $nets {
    foreach centre $centres($net) {
        set low [expr {round(($centre - $half_width) * $units)}]
        set high [expr {round(($centre + $half_width) * $units)}]
        if {$low < $die_y0 || $high > $die_y1} {
            fail "the $net chip strap at y [microns $centre] misses the block (y [microns [expr {$die_y0 / double($units)}]] to [microns [expr {$die_y1 / double($units)}]])"
        }
        foreach strap [dict get $reference $net] {
            lassign $strap x width strap_low strap_high
            if {$low < $strap_low || $high > $strap_high} {
                fail "the $net chip strap at y [microns $centre] misses the TopMetal1 strap at x [microns [expr {$x / double($units)}]] (y [microns [expr {$strap_low / double($units)}]] to [microns [expr {$strap_high / double($units)}]])"
            }
        }
    }
}

# Chip straps of the two nets must not touch
foreach power $centres([lindex $nets 0]) {
    foreach ground $centres([lindex $nets 1]) {
        if {abs($power - $ground) < $chip_strap_width} {
            fail "the chip straps at y [microns $power] and [microns $ground] overlap"
        }
    }
}

# Feed points, with the make target that writes them
set feed_target [expr {[info exists ::env(FEED_TARGET)] ? $::env(FEED_TARGET) : "supply-feed"}]
puts "# Feed points where the chip's $chip_strap_layer straps cross the block's TopMetal1 straps, written by"
puts "# scripts/supply_feed.tcl from $chip_feed and the routed layout: rerun it with make $feed_target"
foreach net $nets {
    set points {}
    foreach centre $centres($net) {
        foreach strap [dict get $reference $net] {
            lappend points "\[\"$strap_layer\", [microns [expr {[lindex $strap 0] / double($units)}]], [microns $centre]\]"
        }
    }
    puts "sources.$net = \["
    for {set index 0} {$index < [llength $points]} {incr index $points_per_line} {
        set line [join [lrange $points $index [expr {$index + $points_per_line - 1}]] ", "]
        if {$index + $points_per_line < [llength $points]} {
            append line ,
        }
        puts "    $line"
    }
    puts "\]"
    say "$net: [llength $centres($net)] chip straps, [llength $points] feed points"
}
say "done, the straps agree in [llength $layouts] layouts"
