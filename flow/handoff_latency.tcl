# Aquifer-DCF mean clock arrival of the final layout

source [file join [file dirname [info script]] handoff_load.tcl]
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints as sign-off does, on the built tree
set clk_period $::env(HANDOFF_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# Write one line for each clock: mode, corner, clock and its mean arrival at the registers in ns
set mode [file rootname [file tail $::env(HANDOFF_MODE_SDC)]]
set output [open $::env(HANDOFF_LATENCY) a]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrival [mean_clock_arrival $name]
    puts $output [format "%s %s %s %.6f" $mode $handoff_corner_name $name $arrival]
    puts [format "handoff: %s mode, %s: %s arrives at the registers %.3f ns after its port, on average" $mode $handoff_corner_name $name $arrival]
}
close $output
