# Aquifer-DCF fill, extraction and final views

source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Write a copy of the extraction rules with every capacitance scaled; resistance tables stay as they are
proc write_scaled_rules {source target scale} {
    set input [open $source]
    set output [open $target w]
    set resistance 0
    while {[gets $input line] >= 0} {
        if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
            set resistance [string equal $kind RESOVER]
        }
        if {!$resistance && [regexp {^([0-9.e+-]+) ([0-9.e+-]+) ([0-9.e+-]+) ([0-9.e+-]+)$} $line -> distance coupling fringe ohms]} {
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $ohms]
        }
        puts $output $line
    }
    close $input
    close $output
}
set rules_stem [file rootname $::env(STAGE_OUTPUT)]
foreach {corner scale} $rc_scale {
    write_scaled_rules $rcx_rules ${rules_stem}_$corner.rules $scale
}

# Repair the functional mode on extracted wires, where the tools provide a step for it: setup on the slow
# corner's wires, then hold on the fast corner's
read_functional_mode
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
    foreach {corner routed_skip_hold} {slow 1 fast 0} {
        set routed_rules ${rules_stem}_$corner.rules
        source $::env(ROUTED_REPAIR_HOOK)
    }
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

# Extract each sign-off corner with its own rules, and time each scene on its corner's wires
foreach {corner scale} $rc_scale name $signoff_corners {
    extract_parasitics -ext_model_file ${rules_stem}_$corner.rules
    write_spef [file rootname $::env(STAGE_DEF)]_$name.spef
}
foreach {scene corner} {slow slow fast fast shift_slow slow shift_fast fast} {
    read_spef -corner $scene [file rootname $::env(STAGE_DEF)]_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
}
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
