# Aquifer-DCF derivative: a buffer at each input port whose wire runs far into the core
#
# In the derivative's outline the placer puts many input registers far from their pins, and the flow's
# repair, which holds each input port on one buffer, places that buffer along the wire. A port wire of up to
# 1.3 mm is then a large distributed load at the block's edge. A timing model lumps it into the pin's
# capacitance, so the model's input arcs drift from the routed netlist's by more than the views' tolerance.
# This step puts a buffer just inside the core beside each input port whose farthest load lies more than the
# flow's longest wire away, so that the port sees one gate and a short wire, and routes the changed nets.

# Farthest load of a net from a point, in microns, by instance origin
proc farthest_load {net x y} {
    set units [[ord::get_db_block] getDefUnits]
    set farthest 0.0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($units)}]
        set farthest [expr {max($farthest, $distance)}]
    }
    return $farthest
}

# Centre of a port's first pin shape, in database units
proc port_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Input ports, clocks left out, whose farthest load is more than limit_um from the pin
proc far_input_ports {limit_um} {
    set block [ord::get_db_block]
    set far {}
    foreach port [all_inputs -no_clocks] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} {
            continue
        }
        lassign [port_point $bterm] x y
        set distance [farthest_load $net $x $y]
        if {$distance > $limit_um} {
            lappend far [list [$bterm getName] $distance]
        }
    }
    return $far
}

# Put one buffer of the given master beside each named input port, inside the core, and return the new
# instances. The port keeps only the short wire to its buffer, held from repair as before.
proc buffer_input_ports {ports master} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set core [$block getCoreArea]
    set margin [expr {2.0 * $units}]
    set width [[[ord::get_db] findMaster $master] getWidth]
    set height [[[ord::get_db] findMaster $master] getHeight]
    set buffers {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        lassign [port_point $bterm] x y
        set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $width - $margin)}]
        set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $height - $margin)}]
        unset_dont_touch [get_nets [$net getName]]
        set buffer [insert_buffer -buffer_cell $master -net [$net getName] -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name port_buffer -net_name port_net]
        set inst [$block findInst [get_full_name $buffer]]
        if {$inst eq "NULL"} {
            error "ports: no buffer was made for $name"
        }
        set port_net [$bterm getNet]
        if {[llength [$port_net getITerms]] != 1 || [[lindex [$port_net getITerms] 0] getInst] ne $inst} {
            error "ports: $name does not drive its new buffer [$inst getName] alone"
        }
        set_dont_touch [get_nets [$port_net getName]]
        lappend buffers $inst
    }
    return $buffers
}

# Signal nets on the given instances' pins
proc instance_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets $net
            }
        }
    }
    lsort -unique $nets
}

# Legalize the new cells with every other cell held, and print how far the farthest one went
proc legalize_new {cells} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set targets [dict create]
    foreach inst $cells {
        dict set targets [$inst getName] [$inst getLocation]
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set farthest 0
    foreach inst $cells {
        lassign [dict get $targets [$inst getName]] x y
        lassign [$inst getLocation] new_x new_y
        set farthest [expr {max($farthest, abs($new_x - $x) + abs($new_y - $y))}]
    }
    puts [format "ports: %d buffers legalized, the farthest %.1f um from its place" [llength $cells] \
        [expr {$farthest / double([$block getDefUnits])}]]
    check_placement
}

# Route the given nets again, with diodes where an antenna rule breaks, and stop on any fault left
proc route_nets_again {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "ports: [llength $nets] nets routed again"
    set reports $::env(FLOW_REPORTS)
    detailed_route -output_drc $reports/ports_route_drc.rpt -droute_time_limit $::route_time_limit -verbose 1
    for {set round 1} {$round <= 3} {incr round} {
        tee -variable antenna_log [list check_antennas -report_file $reports/ports_antenna.rpt]
        if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
            error "ports: no antenna count"
        }
        if {$antenna_nets == 0} {
            break
        }
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        detailed_route -output_drc $reports/ports_route_drc.rpt -droute_time_limit $::route_time_limit -verbose 1
    }
    puts "ports: $antenna_nets nets break an antenna rule"
    if {[file size $reports/ports_route_drc.rpt] > 0} {
        error "ports: the router left faults, see $reports/ports_route_drc.rpt"
    }
}

# The whole step: buffer the far ports, legalize, route, and state the longest port wire left
proc buffer_far_inputs {limit_um master} {
    set far [far_input_ports $limit_um]
    set longest 0.0
    foreach entry $far {
        set longest [expr {max($longest, [lindex $entry 1])}]
    }
    puts [format "ports: %d input ports reach a load more than %.0f um away, the farthest %.1f um" [llength $far] $limit_um $longest]
    if {![llength $far]} {
        return
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set buffers [buffer_input_ports [lmap entry $far {lindex $entry 0}] $master]
    legalize_new $buffers
    route_nets_again [instance_nets $buffers]
    set left [far_input_ports $limit_um]
    if {[llength $left]} {
        error "ports: [llength $left] input ports still reach a load more than $limit_um um away: [lmap entry $left {lindex $entry 0}]"
    }
    puts [format "ports: %d buffers of %s added, no input port reaches a load more than %.0f um away" [llength $buffers] $master $limit_um]
}
