# Aquifer-DCF repair and detailed placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_checked_constraints

# Repair slew, capacitance and fan-out, the scan enable tree among them
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin

# Legalize, repair setup on the placed wires and legalize again
detailed_placement
if {$repair_setup} {
    estimate_parasitics -placement
    set options [list -setup -setup_margin $setup_margin -repair_tns $repair_tns]
    if {$keep_logic} {
        lappend options -skip_pin_swap
    }
    repair_timing {*}$options
    detailed_placement
}
optimize_mirroring
check_placement -verbose

# Connect the supplies of the new cells and check again
global_connect
check_macros
check_supplies

# Report timing at the slow corner
estimate_parasitics -placement
set report $::env(FLOW_REPORTS)/place_timing.rpt
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -format end -digits 3 > $report
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3
report_tns -digits 3

# Save
write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
