# Aquifer-DCF global placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Check the constraints, macros and supplies before placing
read_checked_constraints
check_macros
check_supplies

# Place, led by timing where the settings ask for it
set options [list -density $place_density]
if {$place_skip_io} {
    lappend options -skip_io
}
if {$timing_driven} {
    lappend options -timing_driven
}
global_placement {*}$options

# Take the partial blockages off the channels where the settings ask, since legalization keeps every cell out
# of a blockage whatever its density
if {$place_release_channels} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] > 0} {
            odb::dbBlockage_destroy $blockage
        }
    }
}

# Legalize where the settings ask for it, so that no cell stands over an SRAM's edge at the spare stage
if {$place_legalize} {
    detailed_placement
}

# Save
write_db $::env(STAGE_OUTPUT)
