# Aquifer-DCF timing model of the final layout at one corner

source [file join [file dirname [info script]] handoff_load.tcl]
read_db $::env(HANDOFF_DATABASE)

# Time the layout on its extracted wires with the hand-off constraints less the input drive, because a
# driving cell on the clock port would count into every arc of the model
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(TOP) $::env(HANDOFF_OUTPUT)
puts "handoff: timing model $::env(HANDOFF_OUTPUT) at $handoff_corner_name"
