# Aquifer-DCF global placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Check the constraints, macros and supplies before placing
read_checked_constraints
check_macros
check_supplies

# Place, led by timing where the settings ask for it
set options [list -density $place_density -skip_io]
if {$timing_driven} {
    lappend options -timing_driven
}
global_placement {*}$options

# Save
write_db $::env(STAGE_OUTPUT)
