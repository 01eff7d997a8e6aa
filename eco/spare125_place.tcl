# Aquifer-DCF spare cells

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare125_settings.tcl]
read_input_parasitics
report_corner_slack

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
proc um {value} {
    expr {round($value * $::dbu)}
}

# Free the sites that fill takes, and follow the changes for the global router
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Collect macros, with their halos, and the channels between facing macros
set macros {}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [$inst getBBox]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_antenna* [$master getName]]} {
        lappend logic $inst
    }
}
set halo [um $macro_halo]
set keepouts {}
foreach box $macros {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set channels {}
foreach lower $macros {
    foreach upper $macros {
        set left [expr {max([$lower xMin], [$upper xMin])}]
        set right [expr {min([$lower xMax], [$upper xMax])}]
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        if {$left < $right && $gap > 0 && $gap <= [um [expr {2 * $channel}]]} {
            lappend channels [list [expr {$left - $halo}] [$lower yMax] [expr {$right + $halo}] [$upper yMin]]
        }
    }
}
lappend keepouts {*}$channels
puts "spare125: [llength $macros] macros, [llength $channels] channels kept clear"

# Find the cells of paths with little setup slack at the slow corner
set critical {}
foreach inst $logic {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] && [get_property $pin slack_max] < $spare_slack_bound} {
            lappend critical $inst
            break
        }
    }
}
set margin [um $spare_keepout]
foreach inst $critical {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
puts [format "spare125: %d cells on paths with less than %.2f ns of setup slack, kept %.1f um clear" \
    [llength $critical] $spare_slack_bound $spare_keepout]

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
            return 1
        }
    }
    return 0
}

# Nearest point to a place that lies in the core and outside every keep-out area and macro
proc free_point {x y} {
    set core $::core
    for {set radius 0} {$radius <= [um 300]} {incr radius [um 5]} {
        set steps [expr {max(16, int(6.2832 * $radius / [um 5]))}]
        for {set step 0} {$step < $steps} {incr step} {
            set angle [expr {6.2832 * $step / $steps}]
            set point_x [expr {round($x + $radius * cos($angle))}]
            set point_y [expr {round($y + $radius * sin($angle))}]
            if {$point_x > [$core xMin] + [um 5] && $point_x < [$core xMax] - [um 20] && $point_y > [$core yMin] + [um 5] \
                    && $point_y < [$core yMax] - [um 5] && ![inside $point_x $point_y $::keepouts]} {
                return [list $point_x $point_y]
            }
            if {$radius == 0} {
                break
            }
        }
    }
    error "spare125: no free point within 300 um of [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
}

# Lay the grid: equal columns and rows no wider than the pitch, a group at each middle outside the macros
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($width / double([um $spare_pitch])))}]
set rows [expr {int(ceil($height / double([um $spare_pitch])))}]
set step_x [expr {$width / double($columns)}]
set step_y [expr {$height / double($rows)}]
puts [format "spare125: grid of %d columns by %d rows, pitch %.1f by %.1f um" $columns $rows \
    [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
set targets {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
        if {![inside $x $y [lrange $keepouts 0 [expr {[llength $macros] + [llength $channels] - 1}]]]} {
            lappend targets [list grid {*}[free_point $x $y]]
        }
    }
}
puts "spare125: [llength $targets] grid points outside the macros and channels"

# Add groups beside the registers of the units where a late fix is likeliest, spread across each unit's middle
foreach {prefix count} $spare_extra_groups {
    set sum_x 0.0
    set sum_y 0.0
    set found 0
    foreach inst $logic {
        if {[string match $prefix* [$inst getName]] && [[$inst getMaster] getName] eq $scan_master} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr found
        }
    }
    if {!$found} {
        error "spare125: no register matches $prefix"
    }
    for {set index 0} {$index < $count} {incr index} {
        set offset [expr {($index - ($count - 1) / 2.0) * [um $spare_extra_spread]}]
        lappend targets [list $prefix {*}[free_point [expr {round($sum_x / $found + $offset)}] [expr {round($sum_y / $found)}]]]
    }
    puts [format "spare125: %d extra groups beside %d registers of %s" $count $found $prefix]
}

# Nearest group of each logic cell, looked up in buckets of the pitch; exact while within a bucket's width
proc nearest_groups {points cells} {
    set bucket [um $::spare_pitch]
    set buckets [dict create]
    foreach point $points {
        lassign $point name x y
        dict lappend buckets "[expr {$x / $bucket}] [expr {$y / $bucket}]" [list $x $y]
    }
    set farthest 0.0
    set farthest_cell ""
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set column [expr {$x / $bucket}]
        set row [expr {$y / $bucket}]
        set nearest 1e12
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {![dict exists $buckets "[expr {$column + $dx}] [expr {$row + $dy}]"]} {
                    continue
                }
                foreach group [dict get $buckets "[expr {$column + $dx}] [expr {$row + $dy}]"] {
                    lassign $group group_x group_y
                    set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
                }
            }
        }
        if {$nearest > $bucket} {
            foreach point $points {
                lassign $point name group_x group_y
                set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell $inst
        }
    }
    list [expr {$farthest / $::dbu}] $farthest_cell
}

# Add a group next to the farthest logic cell until every logic cell has one within the reach. Cells in the
# channels are left out, since the deep end of a channel lies farther than the reach from any free site.
set open_logic {}
set channel_logic {}
foreach inst $logic {
    set box [$inst getBBox]
    if {[inside [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $channels]} {
        lappend channel_logic $inst
    } else {
        lappend open_logic $inst
    }
}
puts "spare125: [llength $channel_logic] logic cells stand in the channels"
while 1 {
    lassign [nearest_groups $targets $open_logic] farthest cell
    if {$farthest <= $spare_reach} {
        break
    }
    lassign [$cell getLocation] x y
    lassign [free_point $x $y] x y
    if {[llength $targets] > 400} {
        error "spare125: groups still missing after 400"
    }
    lappend targets [list hole $x $y]
    puts [format "spare125: %s is %.1f um from a group, one added %.1f um from it" [$cell getName] \
        [expr {min($farthest, 9999.0)}] [expr {hypot($x - [lindex [$cell getLocation] 0], $y - [lindex [$cell getLocation] 1]) / $dbu}]]
}

# Add each group's cells at its point, the flop included, and hold them from the repairs
set spares {}
set group_index 0
set groups {}
foreach target $targets {
    lassign $target kind x y
    set group [format "spare_g%03d" $group_index]
    set members {}
    foreach {master name} $spare_group_cells {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${group}_$name]
        if {$inst eq "NULL"} {
            error "spare125: could not add ${group}_$name"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend members $inst
    }
    lappend groups [list $group $kind $x $y $members]
    lappend spares {*}$members
    incr group_index
}
puts "spare125: [llength $groups] groups of [expr {[llength $spare_group_cells] / 2}] cells, [llength $spares] spares"
set percent [expr {100.0 * [llength $spares] / $spare_base_cells}]
if {$percent < $spare_least_percent || $percent > $spare_most_percent} {
    error [format "spare125: %d spares are %.2f%% of the base, outside %.1f to %.1f%%" [llength $spares] $percent \
        $spare_least_percent $spare_most_percent]
}
puts [format "spare125: spares are %.2f%% of the base's %d standard cells" $percent $spare_base_cells]

# Legalize the spares into free sites, every other cell locked and the keep-out areas blocked for the while
set blockages {}
foreach box [lrange $keepouts [llength $macros] end] {
    lassign $box x_low y_low x_high y_high
    lappend blockages [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $spares} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement

# Check each spare's place against the keep-out areas, and measure how far it went
set farthest_move 0.0
set centres {}
foreach group $groups {
    lassign $group name kind x y members
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        foreach {corner_x corner_y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax] [$box xMax] [$box yMin]] {
            if {[inside $corner_x $corner_y [lrange $keepouts [llength $macros] end]]} {
                error "spare125: [$inst getName] lies in a keep-out area"
            }
        }
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        set move [expr {hypot([$box xMin] - $x, [$box yMin] - $y)}]
        set farthest_move [expr {max($farthest_move, $move)}]
        if {$move > [um 40]} {
            puts [format "spare125: %s (%s) went %.1f um from its point %.1f %.1f" [$inst getName] $kind [expr {$move / $dbu}] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    lappend centres [list $name [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]]
}
puts [format "spare125: spares legalized, the farthest %.1f um from its group's point" [expr {$farthest_move / $dbu}]]
lassign [nearest_groups $centres $open_logic] farthest cell
puts [format "spare125: farthest logic cell from a group is %s, %.1f um" [$cell getName] $farthest]
if {$farthest > $spare_reach} {
    error "spare125: the spares went farther than the reach in legalization"
}
lassign [nearest_groups $centres $channel_logic] farthest cell
puts [format "spare125: farthest logic cell in a channel from a group is %s, %.1f um" [$cell getName] $farthest]

# Tie every spare input and the diodes low from the group's tie-low cell, leave outputs open, and hold the
# spares. The tie-high cell gets a net of its own with no load, so that it counts as a cell of the layout
# already and a later change that takes a 1 from it adds none.
set tie_nets {}
foreach group $groups {
    lassign $group name kind x y members
    set low [odb::dbNet_create $block ${name}_low]
    $low setSigType SIGNAL
    set high [odb::dbNet_create $block ${name}_high]
    $high setSigType SIGNAL
    foreach inst $members {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                continue
            }
            if {[$master getName] eq $spare_low_master && [$iterm isOutputSignal]} {
                $iterm connect $low
            } elseif {[$master getName] eq $spare_high_master && [$iterm isOutputSignal]} {
                $iterm connect $high
            } elseif {[$iterm isInputSignal] || [string match sg13g2_antenna* [$master getName]]} {
                $iterm connect $low
            }
        }
        $inst setDoNotTouch 1
    }
    lappend tie_nets $low
}
global_connect
puts "spare125: [llength $tie_nets] tie nets of [expr {[llength [[lindex $tie_nets 0] getITerms]] - 1}] loads each"

# Route the tie nets, then protect any long one with a diode until no antenna rule breaks
global_route -end_incremental
set reports $::env(FLOW_REPORTS)
detailed_route -output_drc $reports/spares_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
tee -variable antenna_log [list check_antennas -report_file $reports/spares_antenna.rpt]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "spare125: no antenna count"
}
if {$antenna_nets > 0} {
    error "spare125: $antenna_nets nets break an antenna rule, see $reports/spares_antenna.rpt"
}
if {[file size $reports/spares_route_drc.rpt] > 0} {
    error "spare125: the router left faults, see $reports/spares_route_drc.rpt"
}
puts "spare125: tie nets routed, no router fault, no antenna net"

# List the groups for the plan's picture and the metal change
set list [open $reports/spare_groups.txt w]
foreach group $groups centre $centres {
    lassign $group name kind
    lassign $centre - x y
    puts $list [format "%s %s %.2f %.2f" $name $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $list

write_round $::env(STAGE_OUTPUT)
