# Aquifer-DCF fixed 125 MHz revision: legalization and routing of changed cells

# Follow the changes for the global router, on the flow's layers
proc start_incremental_route {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

# Legalize the given cells in the free rows nearest their places, with every other cell locked, and print
# how far the farthest one went
proc legalize_alone {cells} {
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
    puts [format "fix125: [llength $cells] cells legalized, the farthest %.1f um from its place" [expr {$farthest / double([$block getDefUnits])}]]
    check_placement
}

# Route the given nets again, protect long ones with diodes until no antenna rule breaks, and stop on any
# fault that the router leaves
proc route_again {nets stage} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "fix125: [llength $nets] nets routed again"
    set reports $::env(FLOW_REPORTS)
    detailed_route -output_drc $reports/${stage}_route_drc.rpt -droute_time_limit $::route_time_limit -verbose 1
    for {set round 1} {$round <= 3} {incr round} {
        tee -variable antenna_log [list check_antennas -report_file $reports/${stage}_antenna.rpt]
        if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
            error "fix125: no antenna count"
        }
        if {$antenna_nets == 0} {
            break
        }
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        detailed_route -output_drc $reports/${stage}_route_drc.rpt -droute_time_limit $::route_time_limit -verbose 1
    }
    puts "fix125: $antenna_nets nets break an antenna rule"
    if {[file size $reports/${stage}_route_drc.rpt] > 0} {
        error "fix125: the router left faults, see $reports/${stage}_route_drc.rpt"
    }
}
