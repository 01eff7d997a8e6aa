# Aquifer-DCF abstract and netlists of the final layout

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# Above the signal layers the block holds only its supply straps, which are its supply pins. Stop if any
# shape there lies outside a pin of its net, because the abstract leaves that layer open to the chip.
set strays 0
set shapes_above 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend pins {*}[$bpin getBoxes]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $shapes {
                set layer [$shape getTechLayer]
                if {[$layer getType] ne "ROUTING" || [$layer getName] in $track_layers} {
                    continue
                }
                incr shapes_above
                set inside 0
                foreach pin $pins {
                    if {[$pin getTechLayer] eq $layer && [$pin xMin] <= [$shape xMin] && [$pin yMin] <= [$shape yMin]
                        && [$pin xMax] >= [$shape xMax] && [$pin yMax] >= [$shape yMax]} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    incr strays
                }
            }
        }
    }
}
if {$strays} {
    error "$strays of $shapes_above shapes of the supply nets above the signal layers lie outside the supply pins"
}
puts "handoff: $shapes_above shapes of the supply nets above the signal layers, all inside the supply pins"

# Write the abstract with the signal layers closed over the whole block, and keep obstructions on those
# layers only
set abstract $::env(HANDOFF_LEF).full
write_abstract_lef -bloat_occupied_layers $abstract
set input [open $abstract]
set lines [split [read $input] "\n"]
close $input
file delete $abstract

# Open a channel on each signal pin's own layer, from the pin to the block's edge, so that the chip's router
# can reach the pin. The channel keeps every obstruction of the layer its spacing to a wide shape at a
# parallel run of 2 um away from the pin, more than a wire along the pin can need.
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set tech [ord::get_db_tech]
set openings [dict create]
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set clearance [$layer getSpacing [expr {20 * [$tech getDbUnitsPerMicron]}] [expr {2 * [$tech getDbUnitsPerMicron]}]]
            set x_low [expr {max(0, [$box xMin] - [$die xMin] - $clearance)}]
            set y_low [expr {max(0, [$box yMin] - [$die yMin] - $clearance)}]
            set x_high [expr {min($width, [$box xMax] - [$die xMin] + $clearance)}]
            set y_high [expr {min($height, [$box yMax] - [$die yMin] + $clearance)}]
            # Reach the nearest edge
            set gaps [list $x_low [expr {$width - $x_high}] $y_low [expr {$height - $y_high}]]
            switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
                0 { set x_low 0 }
                1 { set x_high $width }
                2 { set y_low 0 }
                3 { set y_high $height }
            }
            dict lappend openings [$layer getName] [list $x_low $y_low $x_high $y_high]
        }
        incr pin_count
    }
}

# Cover the outline less the openings with rectangles, slab by slab across x, and join equal neighbours
proc closed_rectangles {width height holes} {
    set edges [list 0 $width]
    foreach hole $holes {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]
    set slabs {}
    foreach x_low [lrange $edges 0 end-1] x_high [lrange $edges 1 end] {
        set cuts {}
        foreach hole $holes {
            lassign $hole hole_x_low hole_y_low hole_x_high hole_y_high
            if {$hole_x_low <= $x_low && $hole_x_high >= $x_high} {
                lappend cuts [list $hole_y_low $hole_y_high]
            }
        }
        set spans {}
        set y 0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut_low cut_high
            if {$cut_low > $y} {
                lappend spans [list $y $cut_low]
            }
            set y [expr {max($y, $cut_high)}]
        }
        if {$y < $height} {
            lappend spans [list $y $height]
        }
        if {[llength $slabs] && [lindex $slabs end 2] eq $spans} {
            lset slabs end 1 $x_high
        } else {
            lappend slabs [list $x_low $x_high $spans]
        }
    }
    set rectangles {}
    foreach slab $slabs {
        lassign $slab x_low x_high spans
        foreach span $spans {
            lappend rectangles [list $x_low [lindex $span 0] $x_high [lindex $span 1]]
        }
    }
    return $rectangles
}

# Write the obstructions of the signal layers afresh, and drop those of every other layer
set units [expr {double([$block getDefUnits])}]
proc lef_rectangles {rectangles} {
    lmap rectangle $rectangles {
        format "     RECT  %s %s %s %s ;" {*}[lmap value $rectangle {format %.3f [expr {$value / $::units}]}]
    }
}
set open_lines {}
set closed_lines {}
set obstructions 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstructions 1
        lappend open_lines $line
        lappend closed_lines $line
        foreach name $track_layers {
            set layer_line "    LAYER $name ;"
            set holes [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}]
            lappend open_lines $layer_line {*}[lef_rectangles [closed_rectangles $width $height $holes]]
            lappend closed_lines $layer_line {*}[lef_rectangles [list [list 0 0 $width $height]]]
            puts "handoff: $name has [llength $holes] pin openings"
        }
        continue
    }
    if {$obstructions && [regexp {^\s*END\s*$} $line]} {
        set obstructions 0
    }
    if {!$obstructions} {
        lappend open_lines $line
        lappend closed_lines $line
    }
}
foreach {path content} [list $::env(HANDOFF_LEF) $open_lines $::env(HANDOFF_CLOSED_LEF) $closed_lines] {
    set output [open $path w]
    puts -nonewline $output [join $content "\n"]
    close $output
}
puts "handoff: abstract $::env(HANDOFF_LEF), obstructions on $track_layers, open at $pin_count signal pins"
puts "handoff: abstract closed over every pin as in release 1.0, $::env(HANDOFF_CLOSED_LEF)"

# Write the netlist without physical-only cells, and the whole one, which the parasitics match
write_verilog -remove_cells [list {*}$fill_cells $antenna_diode] $::env(HANDOFF_NETLIST)
write_verilog $::env(HANDOFF_PHYSICAL_NETLIST)
puts "handoff: netlists $::env(HANDOFF_NETLIST) and $::env(HANDOFF_PHYSICAL_NETLIST)"
