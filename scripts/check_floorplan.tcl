# Aquifer-DCF floorplan and scan check

set failures 0
proc fail {message} {
    global failures
    puts "check_floorplan: FAIL $message"
    incr failures
}
proc pass {message} {
    puts "check_floorplan: ok   $message"
}

# Read the settings, the views and the placed layout
foreach name {FLOW_SETTINGS CHECK_DEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "check_floorplan: FAIL cannot read $name"
        exit 1
    }
}
source $::env(FLOW_SETTINGS)
read_liberty $cell_liberty
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "check_floorplan: FAIL no placed design in $::env(CHECK_DEF)"
    exit 1
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# Tell a tie cell, which has one output and no input
proc is_tie_master {master} {
    if {[$master isBlock]} {
        return 0
    }
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        } else {
            return 0
        }
    }
    return [expr {$outputs == 1}]
}

# Name the tie cell that alone drives a pin's net, else nothing
proc tie_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set drivers {}
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            lappend drivers [$candidate getInst]
        }
    }
    if {[llength $drivers] != 1 || ![is_tie_master [[lindex $drivers 0] getMaster]]} {
        return ""
    }
    return [[lindex $drivers 0] getName]
}

# Find the macros of the plan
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
        fail "macro $pattern: [llength $found] instances of $master_name"
        continue
    }
    dict set macros [lindex $found 0] $entry
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
        if {![dict exists $macros $inst]} {
            fail "macro [$inst getName] is not in the plan"
        }
    }
}
if {$macro_count != [llength $macro_plan]} {
    fail "$macro_count macros placed, [llength $macro_plan] planned"
}

# Check each macro's corner, edge and orientation
set tolerance [expr {round(0.01 * $dbu)}]
foreach {inst entry} $macros {
    lassign $entry pattern master_name place stack orientation
    lassign [split $place _] vertical side
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], planned $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$side eq "west" && abs([$box xMin] - [$core xMin]) > $tolerance} {
        fail "$name does not touch the west core edge"
    }
    if {$side eq "east" && abs([$box xMax] - [$core xMax]) > $tolerance} {
        fail "$name does not touch the east core edge"
    }
    if {$stack eq "edge" && $vertical eq "south" && abs([$box yMin] - [$core yMin]) > $tolerance} {
        fail "$name does not touch the south core edge"
    }
    if {$stack eq "edge" && $vertical eq "north" && abs([$box yMax] - [$core yMax]) > $tolerance} {
        fail "$name does not touch the north core edge"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
    }
}
if {$failures == 0} {
    pass "[dict size $macros] macros in their corners and orientations"
}

# Check the channels between facing pin edges, and the middle gaps
set edges {}
foreach {inst entry} $macros {
    dict set edges [lindex $entry 2] [lindex $entry 3] [$inst getBBox]
}
dict for {place stacks} $edges {
    if {![dict exists $stacks edge] || ![dict exists $stacks inner]} {
        fail "$place lacks a macro"
        continue
    }
    set edge [dict get $stacks edge]
    set inner [dict get $stacks inner]
    if {[string match south_* $place]} {
        set gap [expr {([$inner yMin] - [$edge yMax]) / $dbu}]
    } else {
        set gap [expr {([$edge yMin] - [$inner yMax]) / $dbu}]
    }
    if {$gap < $channel} {
        fail [format "channel of %s is %.2f um, less than %.1f" $place $gap $channel]
    } else {
        pass [format "channel of %s is %.2f um" $place $gap]
    }
}
foreach vertical {north south} {
    if {![dict exists $edges ${vertical}_west edge] || ![dict exists $edges ${vertical}_east edge]} continue
    set gap [expr {([[dict get $edges ${vertical}_east edge] xMin] - [[dict get $edges ${vertical}_west edge] xMax]) / $dbu}]
    if {$gap < $middle_gap} {
        fail [format "%s middle gap is %.2f um, less than %.1f" $vertical $gap $middle_gap]
    } else {
        pass [format "%s middle gap is %.2f um" $vertical $gap]
    }
}

# Find the idle spares, whose inputs are all tied and whose outputs are open, then the tie cells that feed
# idle spares alone
set idle_spares {}
set spare_ties {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spare_count
    if {[is_tie_master [$inst getMaster]]} {
        lappend spare_ties $inst
        continue
    }
    set idle 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [tie_driver $iterm] eq ""} {
            set idle 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set idle 0
        }
    }
    if {$idle} {
        dict set idle_spares $inst 1
    }
}
foreach inst $spare_ties {
    set idle 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            set idle 0
        }
        foreach load [$net getITerms] {
            if {$load ne $iterm && ![dict exists $idle_spares [$load getInst]]} {
                set idle 0
            }
        }
    }
    if {$idle} {
        dict set idle_spares $inst 1
    }
}

# Check the outline and the utilization
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set aspect [expr {$core_width / $core_height}]
# A routed layout (CHECK_LAYOUT=routed) holds fill, so its utilization leaves out the physical-only cells
set routed [expr {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT) eq "routed"}]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[dict exists $idle_spares $inst]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {!$routed || [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set least_width 0.0
foreach vertical {north south} {
    if {[dict exists $edges ${vertical}_west edge] && [dict exists $edges ${vertical}_east edge]} {
        set west [dict get $edges ${vertical}_west edge]
        set east [dict get $edges ${vertical}_east edge]
        set width [expr {([$west xMax] - [$west xMin] + [$east xMax] - [$east xMin]) / $dbu + $middle_gap}]
        set least_width [expr {max($least_width, $width)}]
    }
}
puts [format "check_floorplan: core %.2f x %.2f um, aspect %.3f, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $aspect $cell_area $macro_area [expr {100 * $used}]]
puts [format "check_floorplan: exempt %d idle spare cells, %.0f um2, from the cell area, inputs tied and outputs open" \
    [dict size $idle_spares] $spare_area]
if {$spare_count > [dict size $idle_spares]} {
    puts "check_floorplan: note [expr {$spare_count - [dict size $idle_spares]}] spare cells are in use and count as logic"
}
if {$aspect < $aspect_least - 0.005 || $aspect > $aspect_most + 0.005} {
    fail [format "aspect ratio %.3f is outside %.2f to %.2f" $aspect $aspect_least $aspect_most]
}
if {$core_width < $least_width - 0.5} {
    fail [format "core width %.2f um is below the macro columns and gap, %.2f um" $core_width $least_width]
}
if {$routed} {
    puts "check_floorplan: note utilization is judged on the placed layout only; routing and repair add cells"
} elseif {$used > $utilization + 0.10} {
    fail [format "utilization %.1f%% is over the planned %.0f%% with room for repair" [expr {100 * $used}] [expr {100 * $utilization}]]
}
if {[info exists core_size]} {

    # Hold a derivative to the core that its slot fixes, its die area and its own utilization
    lassign $core_size fixed_width fixed_height
    if {abs($core_width - $fixed_width) > 0.5 || abs($core_height - $fixed_height) > 4.0} {
        fail [format "core %.2f x %.2f um is not the fixed core of about %.2f x %.2f um" $core_width $core_height $fixed_width $fixed_height]
    }
    set die_area [expr {[$die dx] * [$die dy] / ($dbu * $dbu)}]
    if {$die_area > $die_area_most} {
        fail [format "die area %.0f um2 is over %.0f um2" $die_area $die_area_most]
    } else {
        pass [format "die %.2f x %.2f um, %.0f um2, core fixed at %.2f x %.2f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
            $die_area $core_width $core_height]
    }
    if {!$routed && $used < $utilization - 0.01} {
        fail [format "utilization %.1f%% is below the derivative's %.1f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
    }
} elseif {!$routed && $used < $utilization - 0.01 && ($core_width > $least_width + 1.0 || $aspect < $aspect_most - 0.005)} {
    fail [format "utilization %.1f%% is below %.0f%% although the core is not at its least size" [expr {100 * $used}] [expr {100 * $utilization}]]
}

# Check that no cell and no row lies within a macro's keep-out
set halo [expr {round($macro_halo * $dbu) - $tolerance}]
set intruders 0
foreach {inst entry} $macros {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $halo}]
    set y_low [expr {[$box yMin] - $halo}]
    set x_high [expr {[$box xMax] + $halo}]
    set y_high [expr {[$box yMax] + $halo}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x_low && [$cell_box xMin] < $x_high && [$cell_box yMax] > $y_low && [$cell_box yMin] < $y_high} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$cell getName] lies within the keep-out of [$inst getName]"
            }
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > $x_low && [$row_box xMin] < $x_high && [$row_box yMax] > $y_low && [$row_box yMin] < $y_high} {
            fail "row [$row getName] runs into the keep-out of [$inst getName]"
        }
    }
}
if {$intruders > 5} {
    fail "$intruders cells in all lie within macro keep-outs"
} elseif {$intruders == 0} {
    pass [format "no cell or row within %.1f um of a macro" $macro_halo]
}

# Check each port's edge, between the macros of that edge
set planned {}
foreach entry $pin_plan {
    lassign $entry edge patterns
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                dict set planned [$bterm getName] $edge
            }
        }
    }
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $planned $name]} {
        fail "port $name has no edge in the plan"
        continue
    }
    set edge [dict get $planned $name]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "port $name has no pin"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set on_edge [dict create \
        west [expr {[$box xMin] <= [$die xMin]}] \
        east [expr {[$box xMax] >= [$die xMax]}] \
        south [expr {[$box yMin] <= [$die yMin]}] \
        north [expr {[$box yMax] >= [$die yMax]}]]
    set low [$die yMin]
    set high [$die yMax]
    set along $y
    if {$edge in {north south}} {
        set low [$die xMin]
        set high [$die xMax]
        set along $x
    }
    foreach {inst entry} $macros {
        lassign [split [lindex $entry 2] _] vertical side
        set macro_box [$inst getBBox]
        if {$edge in {west east} && $side eq $edge} {
            if {$vertical eq "south"} {
                set low [expr {max($low, [$macro_box yMax])}]
            } else {
                set high [expr {min($high, [$macro_box yMin])}]
            }
        }
        if {$edge in {north south} && $vertical eq $edge} {
            if {$side eq "west"} {
                set low [expr {max($low, [$macro_box xMax])}]
            } else {
                set high [expr {min($high, [$macro_box xMin])}]
            }
        }
    }
    if {![dict get $on_edge $edge] || $along < $low || $along > $high} {
        incr misplaced
        fail "port $name is not on the $edge edge between its macros"
    }
}
if {$misplaced == 0} {
    pass "[dict size $planned] ports on their edges"
}

# Check the layers: signals up to Metal5, supply straps on Metal5 and TopMetal1, nothing on TopMetal2
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] bottom top
    if {$top ne "Metal5" || [[ord::get_db_tech] findLayer $bottom] eq "NULL"} {
        fail "$kind routing layers are $range, not up to Metal5"
    } else {
        pass "$kind routing set to $range in the flow settings"
    }
}
if {$strap_layer ne "Metal5" || $supply_layer ne "TopMetal1"} {
    fail "straps on $strap_layer and $supply_layer, planned Metal5 and TopMetal1"
}
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict incr supply_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
foreach layer {Metal1 Metal5 TopMetal1} {
    if {![dict exists $supply_layers $layer]} {
        fail "no supply shape on $layer"
    }
}
foreach layer [dict keys $supply_layers] {
    if {$layer ni {Metal1 Metal5 TopMetal1}} {
        fail "supply shapes on $layer"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $supply_layer} {
                    fail "supply pin [$bterm getName] on $layer"
                }
            } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                fail "port [$bterm getName] on $layer"
            }
        }
    }
}
pass "supply shapes on [lsort [dict keys $supply_layers]]"

# Follow a clock pin back to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set input [lindex $inputs 0]
        }
        set net [$input getNet]
    }
    return ""
}

# Follow a scan net through repair buffers, hold delay cells and inverters to the next scan data pins and ports, with the count of
# inversions on the way
proc scan_loads {net} {
    set loads {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend loads [list $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads [list $iterm $inverted]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                      || [string match sg13g2_dlygate* $master]} {
                set flip [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet] $flip
                    }
                }
            }
        }
    }
    return $loads
}

# Trace every chain from scan_in to scan_out
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$master getName] in $clock_gate_masters} continue
    if {[$master getName] ne $scan_master} {
        fail "[$inst getName] is a [$master getName], not $scan_master"
        continue
    }

    # Leave a spare flop off the chains only while a tie cell holds its clock pin
    if {[string match spare_* [$inst getName]]} {
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {[tie_driver $clock_pin] ne ""} {
            incr spare_flops
        } elseif {$net eq "NULL"} {
            fail "spare flop [$inst getName] has an open clock pin, not tied"
        } elseif {[clock_port $clock_pin] ne ""} {
            fail "spare flop [$inst getName] has its clock pin on the clock net [$net getName] of [clock_port $clock_pin], not tied"
        } else {
            fail "spare flop [$inst getName] has its clock pin on [$net getName], which no tie cell drives"
        }
        continue
    }
    dict set flops $inst 0
}
puts "check_floorplan: exempt $spare_flops spare flops, clock pins tied"
set chain_count 0
dict for {port chains} $scan_chains {
    foreach chain $chains {
        incr chain_count
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
            fail "chain $chain has no scan ports"
            continue
        }
        set net [$scan_in getNet]
        set length 0
        set last ""
        set ended 0
        while {!$ended} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                fail "chain $chain splits or stops after $length flops at [$net getName] ([llength $loads] scan loads)"
                break
            }
            lassign [lindex $loads 0] load inverted
            if {$inverted} {
                fail "chain $chain inverts after $length flops"
            }
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends on [$load getName]"
                }
                set ended 1
                break
            }
            set inst [$load getInst]
            if {![dict exists $flops $inst] || [dict get $flops $inst]} {
                fail "chain $chain reaches [$inst getName] twice or off the flops"
                break
            }
            dict set flops $inst 1
            if {[clock_port [$inst findITerm CLK]] ne $port} {
                fail "chain $chain, which belongs to $port, holds [$inst getName]"
            }
            set last [$inst getName]
            set net [[$inst findITerm Q] getNet]
            incr length
        }
        foreach pattern $synchronizer_first_stages {
            if {$last ne "" && [string match $pattern $last]} {
                fail "chain $chain ends on the synchronizer stage $last"
            }
        }
        if {$ended} {
            pass "chain $chain on $port, $length flops"
        }
    }
}
set loose 0
dict for {inst seen} $flops {
    if {!$seen} {
        incr loose
    }
}
if {$chain_count != 8} {
    fail "$chain_count chains in the settings, 8 planned"
}
if {$loose} {
    fail "$loose flops are on no chain"
} else {
    pass "every one of [dict size $flops] functional flops is on a chain"
}

# Verdict
if {$failures} {
    puts "check_floorplan: FAIL, $failures findings"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
