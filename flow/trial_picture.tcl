# Routing trial picture of one block edge

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(TRIAL_LEF)
read_def $::env(TRIAL_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the block pins on the chosen edge of the block, and the span that they take
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
    }
}
set outline [$macro getBBox]
set edge $::env(TRIAL_PICTURE_EDGE)
set places {}
foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    switch $edge {
        east { if {[$box xMax] == [$outline xMax]} { lappend places [expr {([$box yMin] + [$box yMax]) / 2}] } }
        west { if {[$box xMin] == [$outline xMin]} { lappend places [expr {([$box yMin] + [$box yMax]) / 2}] } }
    }
}
if {![llength $places]} {
    error "no block pins on the $edge edge"
}
set low [expr {[tcl::mathfunc::min {*}$places] / double($dbu)}]
set high [expr {[tcl::mathfunc::max {*}$places] / double($dbu)}]
puts [format "trial: %d block pins on the %s edge, y %.2f to %.2f um" [llength $places] $edge $low $high]

# Show cells, pins and signal wires, without the supply grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true

# Frame the margin between the block edge and the die edge, a little beyond the pins' span
set die [$block getDieArea]
set reach 30.0
set block_edge [expr {($edge eq "east" ? [$outline xMax] : [$outline xMin]) / double($dbu)}]
set die_edge [expr {($edge eq "east" ? [$die xMax] : [$die xMin]) / double($dbu)}]
set x_low [expr {min($block_edge, $die_edge) - ($edge eq "east" ? $reach : 0)}]
set x_high [expr {max($block_edge, $die_edge) + ($edge eq "west" ? $reach : 0)}]
set area [list $x_low [expr {$low - $reach}] $x_high [expr {$high + $reach}]]
save_image -area $area -resolution [expr {($x_high - $x_low) / $::env(TRIAL_PICTURE_WIDTH)}] $::env(TRIAL_PICTURE)
puts "trial: picture of [join $area {, }] um in $::env(TRIAL_PICTURE)"
