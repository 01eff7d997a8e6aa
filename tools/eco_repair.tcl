# Aquifer-DCF ECO repair on extracted wires

# Repair by sizing and buffering alone, on the extracted wires of one corner, then route and extract again.
# No clones, rebuilt logic, register copies or cell moves, and none of the clock tree changes that the last
# steps of a repair may make. Pins are swapped only in a round that sets eco_pin_swap to 1.
set repair_args [list -few_cells -skip_size_down -skip_gate_cloning -skip_remap -skip_cell_moves -skip_placing_again -skip_last_gasp -copy_registers off]
if {![info exists eco_pin_swap] || !$eco_pin_swap} {
    lappend repair_args -skip_pin_swap
}
set options [list -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -repair_args $repair_args \
    -extract_args [list -ext_model_file $eco_rules]]
if {$eco_skip_hold} {
    lappend options -skip_hold
}
repair_routed_timing {*}$options
