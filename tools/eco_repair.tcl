# Aquifer-DCF ECO repair on extracted wires

# Repair by sizing and buffering alone, on the extracted wires of one corner, then route and extract again.
# No pin swaps, clones, rebuilt logic, register copies or cell moves, and none of the clock tree changes
# that the last steps of a repair may make.
set repair_args [list -few_cells -skip_size_down -skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves -skip_placing_again -skip_last_gasp -copy_registers off]
set options [list -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -repair_args $repair_args \
    -extract_args [list -ext_model_file $eco_rules]]
if {$eco_skip_hold} {
    lappend options -skip_hold
}
repair_routed_timing {*}$options
