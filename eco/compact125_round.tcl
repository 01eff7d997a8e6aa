# Aquifer-DCF derivative's last ECO stage

source [file join [file dirname [info script]] common.tcl]
hold_frozen_cells
read_input_parasitics
report_corner_slack

# Repair to the margin that the derivative's flow aims at after routing, because sign-off extracts some
# paths worse than the flow
set eco_setup_margin $routed_setup_margin
remove_fillers

# A buffer beside each input port whose wire runs farther than the flow's longest wire, ahead of the repair,
# which then times the new buffers on extracted wires
source [file join [file dirname [info script]] compact125_ports.tcl]
buffer_far_inputs $max_wire_length sg13g2_buf_4
foreach {corner eco_skip_hold} {slow 1 fast 0} {
    set eco_rules $::env(ECO_RULES_STEM)_$corner.rules
    source $::env(ECO_REPAIR_HOOK)
}
check_antennas -report_file $::env(FLOW_REPORTS)/compact125_antenna.rpt

write_round $::env(STAGE_OUTPUT)
