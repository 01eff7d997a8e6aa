# Routing trial cells of the block on its port nets

read_db $::env(TRIAL_DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# List each cell with a pin on a signal port's net, in the block's coordinates (um), with the port's name
set output [open $::env(TRIAL_EDGE_CELLS) w]
set cells 0
set ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    incr ports
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        puts $output [format "%s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr cells
    }
}
close $output
puts "trial: $cells cells of the block on $ports signal port nets"
