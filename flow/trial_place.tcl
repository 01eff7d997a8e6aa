# Routing trial placement

source [file join [file dirname [info script]] trial_load.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the block
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
    }
}
set outline [$macro getBBox]

# Return the point at a distance from an edge of a box, opposite a pin on that edge, inward or outward
proc beside_edge {box pin distance direction} {
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gaps [list [expr {abs($x - [$box xMin])}] [expr {abs([$box xMax] - $x)}] \
        [expr {abs($y - [$box yMin])}] [expr {abs([$box yMax] - $y)}]]
    set step [expr {$direction eq "inward" ? $distance : -$distance}]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { return [list [expr {[$box xMin] + $step}] $y] }
        1 { return [list [expr {[$box xMax] - $step}] $y] }
        2 { return [list $x [expr {[$box yMin] + $step}]] }
        3 { return [list $x [expr {[$box yMax] - $step}]] }
    }
}

# Place a cell with its middle on a point, for legalization to settle
proc place_centred {inst point} {
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Put each port's cell beside its top pin. Put a diode beside the block pin of each block input, and beside
# the gate of each block output.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set cell_distance [expr {round($trial_cell_distance * $dbu)}]
set diode_distance [expr {round(($trial_row_halo + $trial_diode_distance) * $dbu)}]
set port_cells {}
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set top_net [$bterm getNet]
    set cell [[lindex [$top_net getITerms] 0] getInst]
    if {[llength [$top_net getITerms]] != 1} {
        error "port [$bterm getName] has [llength [$top_net getITerms]] cell pins"
    }
    set point [beside_edge $die $bterm $cell_distance inward]
    place_centred $cell $point
    lappend port_cells $bterm $cell

    set block_net ""
    set block_pin ""
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $top_net || [$net getSigType] ne "SIGNAL"} continue
        set block_net $net
        foreach far [$net getITerms] {
            if {[$far getInst] eq $macro} {
                set block_pin $far
            }
        }
    }
    if {$block_pin eq ""} {
        error "cell [$cell getName] reaches no block pin"
    }
    set diode [odb::dbInst_create $block $diode_master u_diode_[string map {[ _ ] {}} [$bterm getName]]]
    [$diode findITerm A] connect $block_net
    if {[$bterm getIoType] eq "INPUT"} {
        place_centred $diode [beside_edge $outline $block_pin $diode_distance outward]
    } else {
        place_centred $diode $point
    }
    incr diodes
}
puts "trial: [expr {[llength $port_cells] / 2}] port cells beside their top pins, $diodes diodes"

# Legalize and connect the supplies
add_supply_rules
global_connect
detailed_placement -max_displacement {200 50}
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "trial: every cell joined to the supply grid"

# Report how far the cells landed from their top pins
set farthest 0
foreach {bterm cell} $port_cells {
    set pin_box [$bterm getBBox]
    set cell_box [$cell getBBox]
    set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax] - [$cell_box xMin] - [$cell_box xMax]) / 2)
        + abs(([$pin_box yMin] + [$pin_box yMax] - [$cell_box yMin] - [$cell_box yMax]) / 2)}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "trial: placement legal, each port cell within %.1f um of its top pin" [expr {$farthest / double($dbu)}]]

# Save
write_def $::env(TRIAL_OUTPUT)
