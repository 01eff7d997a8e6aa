# Aquifer-DCF layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show macros with the cells' placement density, or with the signal wires alone
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
if {$::env(PICTURE_VIEW) eq "wires"} {
    foreach layer $track_layers {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Tracks/*" visible false
} else {
    gui::set_heatmap Placement GridX 25
    gui::set_heatmap Placement GridY 25
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# Save the whole die at a fixed width
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE)
exit
