# Aquifer-DCF spare cells before detailed placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. eco spare125_settings.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set spare_prefix spares
source [file join [file dirname [info script]] .. eco spare_groups.tcl]

# Lay out the groups, and count them against the standard cells of the stitched netlist. Holes are filled to
# the reach less the settings' margin, which the legalization of the spares may take up.
spare_collect
set reach $spare_reach
set spare_reach [expr {$reach - $spare_reach_margin}]
set targets [spare_fill_holes [spare_targets]]
set spare_reach $reach
spare_create $targets [llength $logic]

# Legalize the spares among the placed cells, then fix them, so that no later legalization or repair moves
# them and no chain or tree takes them
spare_legalize
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
spare_measure
spare_tie
spare_list $::env(FLOW_REPORTS)/spare_groups.txt

# Save
write_db $::env(STAGE_OUTPUT)
