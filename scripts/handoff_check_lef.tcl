# Aquifer-DCF abstract against the final layout

proc fail {message} {
    puts "handoff_lef: FAIL $message"
    exit 1
}

foreach name {HANDOFF_SETTINGS HANDOFF_DATABASE HANDOFF_LEF TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {HANDOFF_SETTINGS HANDOFF_DATABASE HANDOFF_LEF} {
    if {![file readable $::env($name)]} {
        fail "cannot read $name $::env($name)"
    }
}
source $::env(HANDOFF_SETTINGS)

# Read the layout, then the abstract as a library beside it
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $::env(HANDOFF_DATABASE)"
}
if {[catch {read_lef $::env(HANDOFF_LEF)} message]} {
    fail "cannot read the abstract: $message"
}
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
    fail "no macro $::env(TOP) in $::env(HANDOFF_LEF)"
}
set units [expr {double([$block getDefUnits])}]
proc microns {value} {
    format %.3f [expr {$value / $::units}]
}
puts "handoff_lef: [file tail $::env(HANDOFF_LEF)] against [file tail $::env(HANDOFF_DATABASE)]"
set failures 0

# Compare the size with the die
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width [expr {[$die xMax] - $die_x}]
set height [expr {[$die yMax] - $die_y}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    puts "handoff_lef: FAIL size [microns [$master getWidth]] x [microns [$master getHeight]] um, the die is [microns $width] x [microns $height] um"
    incr failures
} else {
    puts "handoff_lef: ok   size [microns $width] x [microns $height] um"
}

# Collect the shapes of a pin as sorted "layer xmin ymin xmax ymax" entries, counted from the die's corner
proc layout_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $::die_x}] [expr {[$box yMin] - $::die_y}] \
                [expr {[$box xMax] - $::die_x}] [expr {[$box yMax] - $::die_y}]]
        }
    }
    lsort $shapes
}
proc abstract_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

proc shape_text {shape} {
    lassign $shape layer x_low y_low x_high y_high
    return "$layer [microns $x_low] [microns $y_low] [microns $x_high] [microns $y_high]"
}

# Compare every pin: direction, use and every shape, and see that each signal pin reaches an edge
set signal_pins 0
set supply_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        puts "handoff_lef: FAIL pin $name is missing"
        incr failures
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        puts "handoff_lef: FAIL pin $name is [$mterm getIoType] [$mterm getSigType], the layout has [$bterm getIoType] [$bterm getSigType]"
        incr failures
    }
    set expected [layout_shapes $bterm]
    set found [abstract_shapes $mterm]
    if {$expected ne $found} {
        set missing [lmap shape $expected {expr {$shape in $found ? [continue] : [shape_text $shape]}}]
        set extra [lmap shape $found {expr {$shape in $expected ? [continue] : [shape_text $shape]}}]
        puts "handoff_lef: FAIL pin $name lacks [llength $missing] shapes of the layout ([lindex $missing 0]) and has [llength $extra] others ([lindex $extra 0])"
        incr failures
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        foreach shape $found {
            dict incr supply_layers [lindex $shape 0]
        }
        continue
    }
    incr signal_pins
    foreach shape $found {
        lassign $shape layer x_low y_low x_high y_high
        if {$x_low > 0 && $y_low > 0 && $x_high < $width && $y_high < $height} {
            puts "handoff_lef: FAIL pin $name on $layer lies inside the outline at ([microns $x_low], [microns $y_low])"
            incr failures
        }
    }
}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        puts "handoff_lef: FAIL pin [$mterm getName] is not in the layout"
        incr failures
    }
}
puts "handoff_lef: compared $signal_pins signal pins and $supply_pins supply pins ([join [lmap {layer count} $supply_layers {list $count shapes on $layer}] {, }])"

# Collect the obstructions by layer, and see none on a layer that the chip may use
set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    set name [$layer getName]
    if {$name ni $track_layers} {
        puts "handoff_lef: FAIL obstruction on $name, which the chip may use"
        incr failures
        continue
    }
    dict lappend obstructions $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tell whether two rectangles lie closer than a distance in both x and y, overlap included
proc near {first second distance} {
    lassign $first x_low y_low x_high y_high
    lassign $second other_x_low other_y_low other_x_high other_y_high
    set gap_x [expr {max($other_x_low - $x_high, $x_low - $other_x_high)}]
    set gap_y [expr {max($other_y_low - $y_high, $y_low - $other_y_high)}]
    expr {$gap_x < $distance && $gap_y < $distance}
}

# Extend a pin to the nearest edge of the outline
proc to_edge {shape} {
    lassign $shape x_low y_low x_high y_high
    set gaps [list $x_low [expr {$::width - $x_high}] $y_low [expr {$::height - $y_high}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x_low 0 }
        1 { set x_high $::width }
        2 { set y_low 0 }
        3 { set y_high $::height }
    }
    list $x_low $y_low $x_high $y_high
}

# Area that a set of rectangles covers, counted slab by slab across x
proc covered_area {rectangles} {
    set edges {}
    foreach rectangle $rectangles {
        lappend edges [lindex $rectangle 0] [lindex $rectangle 2]
    }
    set area 0
    set edges [lsort -integer -unique $edges]
    foreach x_low [lrange $edges 0 end-1] x_high [lrange $edges 1 end] {
        set spans {}
        foreach rectangle $rectangles {
            if {[lindex $rectangle 0] <= $x_low && [lindex $rectangle 2] >= $x_high} {
                lappend spans [list [lindex $rectangle 1] [lindex $rectangle 3]]
            }
        }
        set top ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$top eq "" || $low > $top} {
                set top $high
                set area [expr {$area + ($high - $low) * ($x_high - $x_low)}]
            } elseif {$high > $top} {
                set area [expr {$area + ($high - $top) * ($x_high - $x_low)}]
                set top $high
            }
        }
    }
    return $area
}

# Keep every obstruction of a pin's layer at least that layer's minimum spacing from the pin and from the
# channel between the pin and the edge
set tech [ord::get_db_tech]
set reachable 0
set allowed [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set blocked 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            set name [$layer getName]
            set spacing [$layer getSpacing]
            set channel [to_edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            set pitch [$layer getPitch]
            lassign $channel x_low y_low x_high y_high
            dict lappend allowed $name [list [expr {max(0, $x_low - $pitch)}] [expr {max(0, $y_low - $pitch)}] \
                [expr {min($width, $x_high + $pitch)}] [expr {min($height, $y_high + $pitch)}]]
            foreach obstruction [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}] {
                if {[near $channel $obstruction $spacing]} {
                    puts "handoff_lef: FAIL pin [$mterm getName] on $name has an obstruction within [microns $spacing] um of it or of its way to the edge ([join [lmap value $obstruction {microns $value}] { }])"
                    incr failures
                    set blocked 1
                    break
                }
            }
        }
    }
    if {!$blocked} {
        incr reachable
    }
}
puts "handoff_lef: $reachable signal pins reachable from the edge on their own layer"

# See every signal layer closed over the outline apart from the pin channels, each widened by a track pitch
set outline_area [expr {$width * $height}]
foreach name $track_layers {
    set shapes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set channels [expr {[dict exists $allowed $name] ? [dict get $allowed $name] : {}}]
    set open_area [expr {$outline_area - [covered_area [concat $shapes $channels]]}]
    if {$open_area > 0} {
        puts "handoff_lef: FAIL $name is open over [format %.3f [expr {$open_area / $units / $units}]] um2 outside the pin channels"
        incr failures
    } else {
        puts "handoff_lef: ok   $name closed apart from [llength $channels] pin channels"
    }
}

# Read the antenna figures of each pin from the abstract's text
set input [open $::env(HANDOFF_LEF)]
set antenna [dict create]
set pin ""
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
        set pin $name
        dict set antenna $pin {}
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*(ANTENNA\S+)\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;\s*$} $line -> keyword value layer]} {
        dict lappend antenna $pin $keyword [list $value $layer]
    }
}
close $input

# Area of a net's routed wire on one layer, vias left out
proc wire_area {net layer_name} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set area 0.0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name} {
            set area [expr {$area + double([$shape getDX]) * [$shape getDY]}]
        }
    }
    return $area
}

# Give every signal pin that the layout connects inside the gate or diffusion area of its net, the metal
# area on its own layer and, with a gate, the cumulative ratios that the chip's router adds its wire to.
# Where the router leaves the pin through a via at once, the net has no wire on the pin's layer, and the
# abstract rightly gives no area there.
set with_figures 0
set unconnected {}
set bare {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    set gate 0.0
    set diffusion 0.0
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    foreach iterm $iterms {
        set mterm [$iterm getMTerm]
        if {[$mterm hasDefaultAntennaModel]} {
            foreach pair [[$mterm getDefaultAntennaModel] getGateArea] {
                set gate [expr {$gate + [lindex $pair 0]}]
            }
        }
        foreach pair [$mterm getDiffArea] {
            set diffusion [expr {$diffusion + [lindex $pair 0]}]
        }
    }
    if {![llength $iterms]} {
        lappend unconnected $name
        continue
    }
    if {![dict exists $antenna $name]} {
        continue
    }
    set figures [dict get $antenna $name]
    set layer_name [[[lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set missing {}
    set layers {}
    set sums [dict create ANTENNAGATEAREA 0.0 ANTENNADIFFAREA 0.0]
    set keywords {}
    foreach {keyword entry} $figures {
        lassign $entry value layer
        lappend keywords $keyword
        if {$keyword eq "ANTENNAPARTIALMETALAREA"} {
            lappend layers $layer
        }
        if {[dict exists $sums $keyword]} {
            dict set sums $keyword [expr {[dict get $sums $keyword] + $value}]
        }
    }
    if {$layer_name ni $layers} {
        if {[wire_area $net $layer_name] > 0} {
            lappend missing "ANTENNAPARTIALMETALAREA on $layer_name"
        } else {
            lappend bare $name
        }
    }
    if {$gate > 0} {
        if {"ANTENNAMAXAREACAR" ni $keywords} {
            lappend missing "ANTENNAMAXAREACAR"
        }
        if {abs([dict get $sums ANTENNAGATEAREA] - $gate) > 0.001} {
            lappend missing "ANTENNAGATEAREA [format %.4f $gate] of the layout (it gives [format %.4f [dict get $sums ANTENNAGATEAREA]])"
        }
    }
    if {$diffusion > 0 && abs([dict get $sums ANTENNADIFFAREA] - $diffusion) > 0.001} {
        lappend missing "ANTENNADIFFAREA [format %.4f $diffusion] of the layout (it gives [format %.4f [dict get $sums ANTENNADIFFAREA]])"
    }
    if {$gate == 0 && $diffusion == 0} {
        lappend missing "a gate or diffusion area, which the layout has none of"
    }
    if {[llength $missing]} {
        puts "handoff_lef: FAIL pin $name lacks [join $missing {, }]"
        incr failures
    } else {
        incr with_figures
    }
}
puts "handoff_lef: $with_figures connected signal pins carry their antenna figures; [llength $unconnected] pins connect to nothing inside ([join $unconnected { }])"
if {[llength $bare]} {
    puts "handoff_lef: [llength $bare] of them leave their own layer through a via at the pin, so no wire there has an area ([join $bare { }])"
}

if {$failures} {
    puts "handoff_lef: FAIL $failures faults"
    exit 1
}
puts "handoff_lef: PASS size, $signal_pins signal pins, $supply_pins supply pins and obstructions as in the layout, every signal pin reachable, antenna figures on every connected pin"
