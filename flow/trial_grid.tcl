# Routing trial power grid

source [file join [file dirname [info script]] trial_load.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the chip feed of the block's own outline where the trial names one
if {[info exists ::env(TRIAL_CHIP_FEED)] && $::env(TRIAL_CHIP_FEED) ne ""} {
    source $::env(TRIAL_CHIP_FEED)
    puts "trial: chip feed from $::env(TRIAL_CHIP_FEED)"
}

# Supplies of the cells and the block
add_supply_rules
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the block and the core
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
    }
}
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set block_bottom [expr {[[$macro getBBox] yMin] / double($dbu)}]

# Move the chip's first strap of each net down by whole pitches to the lowest one that lies in the core.
# pdngen counts a strap's offset from the core's edge to the strap's centre.
set half_width [expr {$chip_strap_width / 2.0}]
foreach net {VDD VSS} {
    set centre [expr {$block_bottom + $chip_strap_first($net)}]
    while {$centre - $chip_strap_pitch - $half_width >= $core_bottom} {
        set centre [expr {$centre - $chip_strap_pitch}]
    }
    set first($net) $centre
}
if {$first(VDD) < $first(VSS)} {
    set starts_with POWER
    set spacing [expr {$first(VSS) - $first(VDD) - $chip_strap_width}]
} else {
    set starts_with GROUND
    set spacing [expr {$first(VDD) - $first(VSS) - $chip_strap_width}]
}
set offset [expr {min($first(VDD), $first(VSS)) - $core_bottom}]
puts [format "trial: chip straps from y %.2f (VDD) and %.2f (VSS), every %.1f um" $first(VDD) $first(VSS) $chip_strap_pitch]

# Core grid: rails, TopMetal1 straps in the margins and the chip's TopMetal2 straps over the whole die
define_pdn_grid -name core -voltage_domains CORE -starts_with $starts_with
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $trial_strap_layer -width $trial_strap_width -pitch $trial_strap_pitch -offset $trial_strap_offset
add_pdn_stripe -grid core -layer $chip_strap_layer -width $chip_strap_width -pitch $chip_strap_pitch -offset $offset \
    -spacing $spacing -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $trial_strap_layer]
add_pdn_connect -grid core -layers [list $trial_strap_layer $chip_strap_layer]

# Block grid: vias alone, where the chip's straps cross the block's supply pins
define_pdn_grid -name block -macro -instances [$macro getName]
add_pdn_connect -grid block -layers [list $trial_strap_layer $chip_strap_layer]

# Keep the margins' TopMetal1 straps off the block, whose own straps are its supply pins there, as far
# as the rows are
set outline [$macro getBBox]
set clearance [expr {round($trial_row_halo * $dbu)}]
set keep_out [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $trial_strap_layer] \
    [expr {[$outline xMin] - $clearance}] [expr {[$outline yMin] - $clearance}] \
    [expr {[$outline xMax] + $clearance}] [expr {[$outline yMax] + $clearance}]]
pdngen
odb::dbObstruction_destroy $keep_out

# Check the chip's straps over the block against the feed, and count their vias onto the block's pins
set chip_layer [[ord::get_db_tech] findLayer $chip_strap_layer]
foreach name {VDD VSS} {
    set centres {}
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box getTechVia] ne "NULL" && [[$box getTechVia] getTopLayer] eq $chip_layer
                    || [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getTopLayer] eq $chip_layer} {
                    lassign [$box getViaXY] x y
                    if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
                        incr vias
                    }
                }
            } elseif {[$box getTechLayer] eq $chip_layer} {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$y > [$outline yMin] && $y < [$outline yMax]} {
                    lappend centres [expr {($y - [$outline yMin]) / double($dbu)}]
                }
            }
        }
    }
    set centres [lsort -real $centres]
    if {[llength $centres] != $chip_strap_count($name) || abs([lindex $centres 0] - $chip_strap_first($name)) > 1e-6} {
        error "$name has [llength $centres] straps over the block from [lindex $centres 0] um, the feed $chip_strap_count($name) from $chip_strap_first($name) um"
    }
    puts [format "trial: %s has %d chip straps over the block from %.2f um as fed, %d vias onto its pins" \
        $name [llength $centres] [lindex $centres 0] $vias]
}

# Save
write_def $::env(TRIAL_OUTPUT)
