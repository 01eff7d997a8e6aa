# Aquifer-DCF spare cell groups

# Print a line under the stage's prefix
proc spare_note {text} {
    puts "$::spare_prefix: $text"
}

proc um {value} {
    expr {round($value * $::dbu)}
}

# Collect the macros with their halos and the channels between facing macros as keep-out areas, and the
# logic cells
proc spare_collect {} {
    global block macros logic keepouts channels macro_halo channel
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
    spare_note "[llength $macros] macros, [llength $channels] channels kept clear"
}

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
    error "$::spare_prefix: no free point within 300 um of [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
}

# Lay the grid: equal columns and rows no wider than the pitch, a group at each middle outside the macros,
# then extra groups beside the registers of the units where a late fix is likeliest, spread across each
# unit's middle
proc spare_targets {} {
    global core dbu spare_pitch keepouts macros channels logic spare_extra_groups spare_extra_spread scan_master
    set width [expr {[$core xMax] - [$core xMin]}]
    set height [expr {[$core yMax] - [$core yMin]}]
    set columns [expr {int(ceil($width / double([um $spare_pitch])))}]
    set rows [expr {int(ceil($height / double([um $spare_pitch])))}]
    set step_x [expr {$width / double($columns)}]
    set step_y [expr {$height / double($rows)}]
    spare_note [format "grid of %d columns by %d rows, pitch %.1f by %.1f um" $columns $rows \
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
    spare_note "[llength $targets] grid points outside the macros and channels"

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
            error "$::spare_prefix: no register matches $prefix"
        }
        for {set index 0} {$index < $count} {incr index} {
            set offset [expr {($index - ($count - 1) / 2.0) * [um $spare_extra_spread]}]
            lappend targets [list $prefix {*}[free_point [expr {round($sum_x / $found + $offset)}] [expr {round($sum_y / $found)}]]]
        }
        spare_note [format "%d extra groups beside %d registers of %s" $count $found $prefix]
    }
    return $targets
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
proc spare_fill_holes {targets} {
    global logic channels open_logic channel_logic spare_reach dbu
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
    spare_note "[llength $channel_logic] logic cells stand in the channels"
    while 1 {
        lassign [nearest_groups $targets $open_logic] farthest cell
        if {$farthest <= $spare_reach} {
            break
        }
        lassign [$cell getLocation] x y
        lassign [free_point $x $y] x y
        if {[llength $targets] > 400} {
            error "$::spare_prefix: groups still missing after 400"
        }
        lappend targets [list hole $x $y]
        spare_note [format "%s is %.1f um from a group, one added %.1f um from it" [$cell getName] \
            [expr {min($farthest, 9999.0)}] [expr {hypot($x - [lindex [$cell getLocation] 0], $y - [lindex [$cell getLocation] 1]) / $dbu}]]
    }
    return $targets
}

# Add each group's cells at its point, the flop included, and check the count against the standard cells
proc spare_create {targets base_cells} {
    global block spare_group_cells groups spares spare_least_percent spare_most_percent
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
                error "$::spare_prefix: could not add ${group}_$name"
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend members $inst
        }
        lappend groups [list $group $kind $x $y $members]
        lappend spares {*}$members
        incr group_index
    }
    spare_note "[llength $groups] groups of [expr {[llength $spare_group_cells] / 2}] cells, [llength $spares] spares"
    set percent [expr {100.0 * [llength $spares] / $base_cells}]
    if {$percent < $spare_least_percent || $percent > $spare_most_percent} {
        error [format "%s: %d spares are %.2f%% of the base, outside %.1f to %.1f%%" $::spare_prefix [llength $spares] $percent \
            $spare_least_percent $spare_most_percent]
    }
    spare_note [format "spares are %.2f%% of the base's %d standard cells" $percent $base_cells]
}

# Legalize the spares into free sites, every other cell locked and the keep-out areas blocked for the while
proc spare_legalize {} {
    global block keepouts macros spares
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
}

# Check each spare's place against the keep-out areas, measure how far it went, and how far the logic lies
# from the groups
proc spare_measure {} {
    global groups keepouts macros dbu open_logic channel_logic spare_reach centres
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
                    error "$::spare_prefix: [$inst getName] lies in a keep-out area"
                }
            }
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            set move [expr {hypot([$box xMin] - $x, [$box yMin] - $y)}]
            set farthest_move [expr {max($farthest_move, $move)}]
            if {$move > [um 40]} {
                spare_note [format "%s (%s) went %.1f um from its point %.1f %.1f" [$inst getName] $kind [expr {$move / $dbu}] \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
        lappend centres [list $name [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]]
    }
    spare_note [format "spares legalized, the farthest %.1f um from its group's point" [expr {$farthest_move / $dbu}]]
    lassign [nearest_groups $centres $open_logic] farthest cell
    spare_note [format "farthest logic cell from a group is %s, %.1f um" [$cell getName] $farthest]
    if {$farthest > $spare_reach} {
        error "$::spare_prefix: the spares went farther than the reach in legalization"
    }
    lassign [nearest_groups $centres $channel_logic] farthest cell
    spare_note [format "farthest logic cell in a channel from a group is %s, %.1f um" [$cell getName] $farthest]
}

# Tie every spare input and the diodes low from the group's tie-low cell, leave outputs open, and hold the
# spares. The tie-high cell gets a net of its own with no load, so that it counts as a cell of the layout
# already and a later change that takes a 1 from it adds none.
proc spare_tie {} {
    global block groups spare_low_master spare_high_master tie_nets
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
    spare_note "[llength $tie_nets] tie nets of [expr {[llength [[lindex $tie_nets 0] getITerms]] - 1}] loads each"
}

# List the groups for the plan's picture and the metal change
proc spare_list {file} {
    global groups centres dbu
    set list [open $file w]
    foreach group $groups centre $centres {
        lassign $group name kind
        lassign $centre - x y
        puts $list [format "%s %s %.2f %.2f" $name $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    close $list
}
