# Aquifer-DCF clock tree and timing repair

source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_checked_constraints

# Buffer the ports, so that no port meets logic directly. A held cell on a port's net stops that port's buffer
# (RSZ-0085), so the held cells are let go for this step alone.
set held_insts {}
if {[info exists held_cells]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] && [string match $held_cells [$inst getName]]} {
            $inst setDoNotTouch 0
            lappend held_insts $inst
        }
    }
}
buffer_ports -inputs -outputs
foreach inst $held_insts {
    $inst setDoNotTouch 1
}

# Keep each input port on its one buffer through repair, which otherwise moves loads onto the port net
set input_nets {}
foreach port [all_inputs -no_clocks] {
    lappend input_nets [get_nets [get_full_name $port]]
}
set_dont_touch $input_nets
detailed_placement

# Build both trees, the SRAM clock pins among the register sinks
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr $cts_ndr

# Read the constraints again, so that port budgets count from the built tree. They were checked above, and
# the unread inputs now show up as unconstrained endpoints.
read_functional_mode
estimate_parasitics -placement
report_clock_latency -digits 3
report_corner_slack

# Repair limits, setup and hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set options [list -setup_margin $cts_repair_setup_margin -repair_tns $repair_tns]
if {$keep_logic} {
    lappend options -skip_pin_swap
}
repair_timing -setup {*}$options
add_shift_mode
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# Connect the supplies of the new cells and check again
global_connect
check_macros
check_supplies

# Report timing at both corners
estimate_parasitics -placement
set report $::env(FLOW_REPORTS)/clock_tree_timing.rpt
report_clock_latency -digits 3 > $report
foreach scene {slow fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count $path_count -endpoint_path_count 1 -format end -digits 3 >> $report
    report_checks -scenes $scene -path_delay min -group_path_count $path_count -endpoint_path_count 1 -format end -digits 3 >> $report
    report_checks -scenes $scene -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -scenes $scene -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
}
report_clock_latency -digits 3
report_corner_slack

# Save
write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
