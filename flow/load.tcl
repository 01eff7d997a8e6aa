# Aquifer-DCF stage start

# Settings and views; a derivative's settings file reads these settings and changes some of them
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
} else {
    source [file join [file dirname [info script]] settings.tcl]
}
read_liberty $cell_liberty
foreach liberty $macro_liberties {
    read_liberty $liberty
}
set_dont_use $dont_use

# Previous stage and wire estimates
if {[info exists ::env(STAGE_INPUT)] && $::env(STAGE_INPUT) ne ""} {
    read_db $::env(STAGE_INPUT)
    source $rc_settings
}
