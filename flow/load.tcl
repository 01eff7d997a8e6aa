# Aquifer-DCF stage start

# Settings and views
source [file join [file dirname [info script]] settings.tcl]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
}

# Previous stage and wire estimates
if {[info exists ::env(STAGE_INPUT)] && $::env(STAGE_INPUT) ne ""} {
    read_db $::env(STAGE_INPUT)
    source $rc_settings
}
