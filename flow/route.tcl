# Aquifer-DCF global and detailed routing

source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Time the built tree
read_functional_mode

# Route on the signal layers, leaving room on the lower ones for pin access and the router's detours
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(FLOW_REPORTS)

# Give the router more rounds against overflow where the settings ask for them
set rounds {}
if {$route_congestion_iterations} {
    set rounds [list -congestion_iterations $route_congestion_iterations]
}
global_route -guide_file $reports/route.guide -congestion_report_file $reports/congestion.rpt -verbose {*}$rounds

# Repair timing on the global routes and route the changed nets again
estimate_parasitics -global_routing
report_corner_slack
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set options [list -setup_margin $route_setup_margin -repair_tns $repair_tns]
if {$keep_logic} {
    lappend options -skip_pin_swap
}
repair_timing -setup {*}$options
add_shift_mode
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt {*}$rounds
estimate_parasitics -global_routing
report_corner_slack

# Protect the gates of long nets with diodes, then route in detail. The input port nets, which repair must
# leave alone, are opened to diodes for this step only.
set input_nets {}
foreach port [all_inputs -no_clocks] {
    lappend input_nets [get_nets [get_full_name $port]]
}
unset_dont_touch $input_nets
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set_dont_touch $input_nets
check_placement
global_connect
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $reports/antenna.rpt
puts "route: [check_wiring] wiring faults"

# Connect the supplies of the new cells and check
global_connect
check_supplies

# Save
write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
