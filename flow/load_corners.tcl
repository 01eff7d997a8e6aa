# Aquifer-DCF stage start at the slow and fast corners

# Settings and views; a derivative's settings file reads these settings and changes some of them
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
} else {
    source [file join [file dirname [info script]] settings.tcl]
}
define_corners slow fast
read_liberty -corner slow $cell_liberty
foreach liberty $macro_liberties {
    read_liberty -corner slow $liberty
}
read_liberty -corner fast $fast_cell_liberty
foreach liberty $fast_macro_liberties {
    read_liberty -corner fast $liberty
}
set_dont_use $dont_use

# Previous stage and wire estimates
if {[info exists ::env(STAGE_INPUT)] && $::env(STAGE_INPUT) ne ""} {
    read_db $::env(STAGE_INPUT)
    source $rc_settings
}

# Time the built tree in the functional mode at both corners
proc read_functional_mode {} {
    set ::clock_tree_built 1
    read_sdc -mode func $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set ::timing_scenes {slow fast}
}

# Add scan shift at both corners, so that hold repair sees it. Setup repair runs before it, because shift
# has a setup miss that no layout can mend.
proc add_shift_mode {} {
    global cell_liberty macro_liberties fast_cell_liberty fast_macro_liberties
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    define_scene shift_slow -mode shift -liberty [list $cell_liberty {*}$macro_liberties]
    define_scene shift_fast -mode shift -liberty [list $fast_cell_liberty {*}$fast_macro_liberties]
    set_propagated_clock [all_clocks]
    set_mode func
    lappend ::timing_scenes shift_slow shift_fast
}

# Print the worst setup and hold slack of each mode and corner, and the total of each side
proc report_corner_slack {} {
    foreach scene $::timing_scenes {
        foreach side {max min} {
            tee -variable text -quiet [list report_checks -scenes $scene -path_delay $side -format slack_only -digits 3]
            set worst {}
            foreach line [split $text "\n"] {
                if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack] && ![regexp {^(Group|-)} $line]} {
                    lappend worst $slack
                }
            }
            set name [dict get {max setup min hold} $side]
            if {[llength $worst]} {
                puts [format "timing: %s %s worst %.3f" $scene $name [tcl::mathfunc::min {*}$worst]]
            } else {
                puts "timing: $scene $name no paths"
            }
        }
    }
    foreach side {max min} {
        tee -variable text -quiet [list report_tns -$side -digits 3]
        puts "timing: [string trim $text]"
    }
}
