# Aquifer-DCF ECO round 2

# The first round stops a few picoseconds short of its margin on the window allocator's slot registers behind
# the re-fracture state, where sizing and buffering alone found nothing more (r49: -0.004 ns on the flow's
# extraction, -0.008 ns at sign-off). This round starts from the first round's layout and extraction and lets
# the repair also swap the inputs of a gate that are logically alike, so that the late signal takes the
# faster pin; the round's netlist is proved equal to the RTL like the first. It aims at 0.10 ns of setup slack
# on the slow corner's wires, since sign-off timed this path class 0.004 ns worse than the flow did.

source [file join [file dirname [info script]] common.tcl]
set eco_setup_margin $eco_round2_setup_margin
set eco_pin_swap 1
hold_frozen_cells
read_input_parasitics
report_corner_slack

remove_fillers

foreach {corner eco_skip_hold} {slow 1 fast 0} {
    set eco_rules $::env(ECO_RULES_STEM)_$corner.rules
    source $::env(ECO_REPAIR_HOOK)
}
check_antennas -report_file $::env(FLOW_REPORTS)/round2_antenna.rpt

write_round $::env(STAGE_OUTPUT)
