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

# See the signal layers closed over the whole outline, and no other layer
set closed {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    set name [$layer getName]
    if {$name ni $track_layers} {
        puts "handoff_lef: FAIL obstruction on $name, which the chip may use"
        incr failures
    } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend closed $name
    }
}
foreach layer $track_layers {
    if {$layer ni $closed} {
        puts "handoff_lef: FAIL $layer is not closed over the outline"
        incr failures
    }
}
puts "handoff_lef: obstructions close [join [lsort -unique $closed] {, }]"

if {$failures} {
    puts "handoff_lef: FAIL $failures faults"
    exit 1
}
puts "handoff_lef: PASS size, $signal_pins signal pins, $supply_pins supply pins and obstructions as in the layout"
