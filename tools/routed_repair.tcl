# Aquifer-DCF repair on extracted wires

# Repair setup and hold on the router's extraction, then route and extract again, taking back rounds that lose
set options [list -all_gains -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $routed_rules]]
if {$routed_skip_hold} {
    lappend options -skip_hold
}
repair_routed_timing {*}$options
