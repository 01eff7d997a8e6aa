# Aquifer-DCF ECO round 1

source [file join [file dirname [info script]] common.tcl]
hold_frozen_cells
read_input_parasitics
report_corner_slack

# Take the fill out, so that new and larger cells find room beside their nets
remove_fillers

# Repair setup on the slow corner's extracted wires, then hold on the fast corner's, by sizing and buffering
foreach {corner eco_skip_hold} {slow 1 fast 0} {
    set eco_rules $::env(ECO_RULES_STEM)_$corner.rules
    source $::env(ECO_REPAIR_HOOK)
}
check_antennas -report_file $::env(FLOW_REPORTS)/round1_antenna.rpt

write_round $::env(STAGE_OUTPUT)
