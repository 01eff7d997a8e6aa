# Aquifer-DCF power grid

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Supplies of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, Metal5 straps, and TopMetal1 straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $supply_layer -width $supply_width -pitch $supply_pitch -offset $supply_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]
add_pdn_connect -grid core -layers [list $strap_layer $supply_layer]

# SRAM grid: Metal5 stripes across the Metal4 supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $supply_layer]

pdngen

check_supplies

# Save
write_db $::env(STAGE_OUTPUT)
