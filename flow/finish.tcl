# Aquifer-DCF fill, extraction and final views

source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Repair the functional mode on the extracted wires, where the tools provide a step for it, since the global
# routes read the long SRAM read nets too fast
read_functional_mode
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
    source $::env(ROUTED_REPAIR_HOOK)
    check_antennas -report_file $::env(FLOW_REPORTS)/antenna_repaired.rpt
}

# Time the built tree in both modes
add_shift_mode

# Fill the rows with plain fill cells, because decap cells break the Metal1 spacing rules next to routed pins
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# Save the database, DEF and netlist before extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells $fill_cells [file rootname $::env(STAGE_DEF)].v

# Extract the routed wires and time both corners. The kit's rules hold one model, so every corner's file has
# the same wires and only the cell views differ between corners.
extract_parasitics -ext_model_file $rcx_rules
foreach corner $signoff_corners {
    write_spef [file rootname $::env(STAGE_DEF)]_$corner.spef
}
read_spef [file rootname $::env(STAGE_DEF)]_[lindex $signoff_corners 0].spef
set report $::env(FLOW_REPORTS)/final_timing.rpt
close [open $report w]
foreach scene {slow fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count $path_count -endpoint_path_count 1 -format end -digits 3 >> $report
    report_checks -scenes $scene -path_delay min -group_path_count $path_count -endpoint_path_count 1 -format end -digits 3 >> $report
    report_checks -scenes $scene -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -scenes $scene -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/final_limits.rpt
report_corner_slack
report_design_area
