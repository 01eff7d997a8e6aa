# Aquifer-DCF hand-off views of one corner

source [file join [file dirname [info script]] settings.tcl]

# Read the views of the corner that HANDOFF_CORNER names, and no other, so that every figure is of that corner
set handoff_corner $::env(HANDOFF_CORNER)
switch $handoff_corner {
    slow {
        set handoff_corner_name $corner
        set handoff_liberties [list $cell_liberty {*}$macro_liberties]
    }
    typical {
        set handoff_corner_name $typical_corner
        set handoff_liberties [list $typical_cell_liberty {*}$typical_macro_liberties]
    }
    fast {
        set handoff_corner_name $fast_corner
        set handoff_liberties [list $fast_cell_liberty {*}$fast_macro_liberties]
    }
    default {
        error "unknown corner $handoff_corner"
    }
}
foreach liberty $handoff_liberties {
    read_liberty $liberty
}
