# Routing trial global and detailed routing

source [file join [file dirname [info script]] trial_load.tcl]
set block [ord::get_db_block]

# The router writes no report through a symbolic link
set reports [file normalize $::env(TRIAL_REPORTS)]

# Count the diodes
proc diode_count {block master} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            incr count
        }
    }
    return $count
}
set placed_diodes [diode_count $block $antenna_diode]

# Route on the grid
set_routing_layers -signal $trial_signal_layers
tee -variable global_log [list global_route -guide_file $reports/route.guide -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose]
set overflow ""
foreach line [split $global_log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    error "global routing printed no overflow total"
}
puts "trial: [expr {$overflow == 0 ? "PASS" : "FAIL"}] global routing (overflow $overflow)"

# Repair antennas on the global routes with diodes alone, then route in detail
repair_antennas $antenna_diode -ratio_margin $trial_antenna_margin -diode_only
check_placement
add_supply_rules
global_connect
set repair_diodes [expr {[diode_count $block $antenna_diode] - $placed_diodes}]
puts "trial: $placed_diodes diodes placed, $repair_diodes added by antenna repair"
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set routed_diodes [expr {[diode_count $block $antenna_diode] - $placed_diodes - $repair_diodes}]
puts "trial: $routed_diodes diodes added by detailed routing"
global_connect

# Count the violations left by the router
if {![file exists $reports/route_drc.rpt]} {
    error "detailed routing wrote no violation report"
}
set file [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "trial: [expr {$violations == 0 ? "PASS" : "FAIL"}] detailed routing ($violations violations)"

# Check antennas with the block pins' figures from the abstract
set antenna_violations [check_antennas -verbose -report_file $reports/antenna.rpt]
puts "trial: [expr {$antenna_violations == 0 ? "PASS" : "FAIL"}] router antenna check ($antenna_violations violations, [diode_count $block $antenna_diode] diodes)"

# Save
write_def $::env(TRIAL_OUTPUT)
