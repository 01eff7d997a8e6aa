# Aquifer-DCF floorplan

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source $rc_settings
read_checked_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Find the macros by master and instance name
set macros {}
foreach entry $macro_plan {
    lassign $entry pattern master_name place stack orientation
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $pattern of $master_name: [llength $found] instances found"
    }
    dict set macros [lindex $found 0] $entry
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $macros $inst]} {
        error "macro [$inst getName] has no place in the plan"
    }
}

# Count the cell area as scan cells, since every flop is swapped after the floorplan
set scan_area [expr {[[[ord::get_db] findMaster $scan_master] getWidth] * [[[ord::get_db] findMaster $scan_master] getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $flop_masters} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core from the utilization, then hold the width at the macro columns and the middle gap
foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $site]
    if {$found ne "NULL"} {
        set site_width [expr {[$found getWidth] / double($dbu)}]
        set row_height [expr {[$found getHeight] / double($dbu)}]
    }
}
set column_width {west 0.0 east 0.0}
foreach {inst entry} $macros {
    set side [lindex [split [lindex $entry 2] _] 1]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    dict set column_width $side [expr {max([dict get $column_width $side], $width)}]
}
set core_area [expr {$cell_area / $utilization + $macro_area}]
set least_width [expr {[dict get $column_width west] + [dict get $column_width east] + $middle_gap}]
set core_width [expr {max(sqrt($core_area * $aspect_target), $least_width)}]
set core_height [expr {$core_area / $core_width}]
if {$core_width / $core_height > $aspect_most} {
    set core_height [expr {$core_width / $aspect_most}]
}
if {$core_width / $core_height < $aspect_least} {
    set core_width [expr {$core_height * $aspect_least}]
}

# Take the core that a derivative's slot fixes, in whole sites and rows, in place of the sized one
if {[info exists core_size]} {
    lassign $core_size core_width core_height
    set core_width [expr {round($core_width / $site_width) * $site_width}]
    set core_height [expr {round($core_height / $row_height) * $row_height}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set used [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "floorplan: cells %.0f um2 as scan cells, macros %.0f um2, core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] [expr {100.0 * $used}]]

# Stop where a fixed core leaves too little room for the cells
if {[info exists utilization_most] && $used > $utilization_most} {
    error [format "floorplan: cells fill %.1f%% of the core outside the macros, more than %.1f%%" [expr {100.0 * $used}] \
        [expr {100.0 * $utilization_most}]]
}

# Make the die and rows
set die_width [expr {$core_width + 2 * $core_space_x}]
set die_height [expr {$core_height + 2 * $core_space_y}]
puts [format "floorplan: die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_space_x $core_space_y [expr {$core_space_x + $core_width}] [expr {$core_space_y + $core_height}]]

# Make the tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks $supply_layer -x_offset $supply_track_offset -x_pitch $supply_track_pitch -y_offset $supply_track_offset -y_pitch $supply_track_pitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place each macro in its corner, edge macros flush with the core and inner ones one channel inward
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set edge_height {}
foreach {inst entry} $macros {
    if {[lindex $entry 3] eq "edge"} {
        dict set edge_height [lindex $entry 2] [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    }
}
foreach {inst entry} $macros {
    lassign $entry pattern master_name place stack orientation
    lassign [split $place _] vertical side
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$side eq "west"} {
        set x $core_left
    } else {
        set x [expr {$core_right - $width}]
    }
    set inward [expr {$stack eq "inner" ? [dict get $edge_height $place] + $channel : 0.0}]
    if {$vertical eq "south"} {
        set y [expr {$core_bottom + ceil($inward / $row_height) * $row_height}]
    } elseif {$stack eq "edge"} {
        set y [expr {$core_top - $height}]
    } else {
        set y [expr {$core_bottom + floor(($core_top - $inward - $height - $core_bottom) / $row_height) * $row_height}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: %-34s %s %s at %.2f %.2f" [$inst getName] $place $orientation $x $y]
}

# Keep cells off the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Hold the channels between facing pin edges below full density, where the settings ask for it
if {$channel_density < 100} {
    foreach vertical {north south} {
        foreach side {west east} {
            foreach {inst entry} $macros {
                if {[lindex $entry 2] eq "${vertical}_$side"} {
                    set [lindex $entry 3] [$inst getBBox]
                }
            }
            set x_low [expr {max([$edge xMin], [$inner xMin]) / double($dbu)}]
            set x_high [expr {min([$edge xMax], [$inner xMax]) / double($dbu)}]
            if {$vertical eq "south"} {
                set y_low [expr {[$edge yMax] / double($dbu) + $macro_halo}]
                set y_high [expr {[$inner yMin] / double($dbu) - $macro_halo}]
            } else {
                set y_low [expr {[$inner yMax] / double($dbu) + $macro_halo}]
                set y_high [expr {[$edge yMin] / double($dbu) - $macro_halo}]
            }
            create_blockage -region [list $x_low $y_low $x_high $y_high] -max_density $channel_density
        }
    }
}

# Read each pin's place along its edge from an earlier layout's DEF
proc pin_places {def} {
    if {![file readable $def]} {
        error "floorplan: no layout to take the pin order from: '$def'"
    }
    set input [open $def]
    set places {}
    set name ""
    while {[gets $input line] >= 0} {
        if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> - - die_x die_y]} continue
        if {[regexp {^\s+- (\S+) \+ NET .*\+ USE SIGNAL} $line -> name]} continue
        if {$name ne "" && [regexp {\+ (PLACED|FIXED) \( (\S+) (\S+) \)} $line -> - x y]} {
            set near [expr {2 * $::dbu}]
            if {$x < $near || $x > $die_x - $near} {
                dict set places $name [list [expr {$x < $near ? "west" : "east"}] $y]
            } else {
                dict set places $name [list [expr {$y < $near ? "south" : "north"}] $x]
            }
            set name ""
        }
        if {[regexp {^END PINS} $line]} break
    }
    close $input
    if {![dict size $places]} {
        error "floorplan: no pins in $def"
    }
    return $places
}

# Place an edge's pins in the order that they have in the earlier layout, each on a track of the edge's layer:
# at their earlier places where the edge leaves room, else from its low end, closer in proportion
proc place_pins_in_order {edge names low high} {
    global pin_order_places pin_layer_horizontal pin_layer_vertical track_pitch_x track_pitch_y dbu
    if {![info exists pin_order_places]} {
        set pin_order_places [pin_places $::pin_order_layout]
    }
    set along {}
    foreach name $names {
        if {![dict exists $pin_order_places $name]} {
            error "floorplan: port $name has no place in $::pin_order_layout"
        }
        lassign [dict get $pin_order_places $name] old_edge position
        if {$old_edge ne $edge} {
            error "floorplan: port $name lies on the $old_edge edge in $::pin_order_layout, planned $edge"
        }
        lappend along [list $name [expr {$position / double($dbu)}]]
    }
    set along [lsort -real -index 1 $along]
    set first [lindex $along 0 1]
    set span [expr {[lindex $along end 1] - $first}]
    set room [expr {$high - $low}]
    set scale [expr {$span > $room ? $room / $span : 1.0}]
    set start [expr {min(max($first, $low), $high - $span * $scale)}]
    if {$edge in {west east}} {
        set layer $pin_layer_horizontal
        set pitch $track_pitch_y
        set size {0.72 0.2}
    } else {
        set layer $pin_layer_vertical
        set pitch $track_pitch_x
        set size {0.2 0.72}
    }
    set die [[ord::get_db_block] getDieArea]

    # Keep two tracks between pins, first pushing crowded pins up the edge, then back from its end
    set tracks {}
    set previous -1e9
    foreach entry $along {
        set track [expr {max(round(($start + ([lindex $entry 1] - $first) * $scale) / $pitch), $previous + 2)}]
        lappend tracks $track
        set previous $track
    }
    set next [expr {int(floor($high / $pitch)) + 2}]
    for {set index [expr {[llength $tracks] - 1}]} {$index >= 0} {incr index -1} {
        set track [expr {min([lindex $tracks $index], $next - 2)}]
        lset tracks $index $track
        set next $track
    }
    if {[lindex $tracks 0] * $pitch < $low - $pitch} {
        error [format "floorplan: the %s pins need %.2f um from %.2f um, past %.2f um" $edge \
            [expr {([lindex $tracks end] - [lindex $tracks 0]) * $pitch}] $low $high]
    }

    foreach entry $along track $tracks {
        set name [lindex $entry 0]
        set place [expr {$track * $pitch}]
        switch $edge {
            west {set location [list 0.0 $place]}
            east {set location [list [expr {[$die xMax] / double($dbu)}] $place]}
            south {set location [list $place 0.0]}
            north {set location [list $place [expr {[$die yMax] / double($dbu)}]]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    }
    puts [format "floorplan: %d pins on the %s edge from %.1f to %.1f um, in their order, spacing scaled by %.3f" \
        [llength $names] $edge [expr {[lindex $tracks 0] * $pitch}] $place $scale]
}

# Place the pins by edge, between the macros of that edge
foreach entry $pin_plan {
    lassign $entry edge patterns
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set low_limit {}
    set high_limit {}
    foreach {inst entry} $macros {
        set box [$inst getBBox]
        lassign [split [lindex $entry 2] _] vertical side
        switch $edge {
            west - east {
                if {$side ne $edge} continue
                if {$vertical eq "south"} {
                    lappend low_limit [expr {[$box yMax] / double($dbu)}]
                } else {
                    lappend high_limit [expr {[$box yMin] / double($dbu)}]
                }
            }
            north - south {
                if {$vertical ne $edge} continue
                if {$side eq "west"} {
                    lappend low_limit [expr {[$box xMax] / double($dbu)}]
                } else {
                    lappend high_limit [expr {[$box xMin] / double($dbu)}]
                }
            }
        }
    }
    set low [expr {[tcl::mathfunc::max {*}$low_limit] + $pin_margin}]
    set high [expr {[tcl::mathfunc::min {*}$high_limit] - $pin_margin}]
    if {[info exists pin_order_layout]} {
        place_pins_in_order $edge $names $low $high
        continue
    }
    set region [dict get {west left east right north top south bottom} $edge]
    set_io_pin_constraint -pin_names $names -region $region:$low-$high
    puts [format "floorplan: %d pins on the %s edge from %.1f to %.1f um" [llength $names] $edge $low $high]
}
if {![info exists pin_order_layout]} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}
check_macros

# Hold the cells that a netlist step built for a later metal change, so that no repair removes or merges them
if {[info exists held_cells]} {
    set held 0
    foreach inst [$block getInsts] {
        if {[string match $held_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    if {!$held} {
        error "floorplan: no cell matches $held_cells"
    }
    puts "floorplan: $held cells matching $held_cells held from repair"
}

# Save
write_db $::env(STAGE_OUTPUT)
