# Routing trial stage start

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] trial_settings.tcl]

# Kit, cells and the block's abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(TRIAL_LEF)
read_liberty $cell_liberty

# Previous stage
if {[info exists ::env(TRIAL_INPUT)] && $::env(TRIAL_INPUT) ne ""} {
    read_def $::env(TRIAL_INPUT)
}

# Supply rules of the cells and the block, which global_connect applies
proc add_supply_rules {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
