# Aquifer-DCF spare cells

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare125_settings.tcl]
read_input_parasitics
report_corner_slack

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set spare_prefix spare125
source [file join [file dirname [info script]] spare_groups.tcl]

# Free the sites that fill takes, and follow the changes for the global router
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
spare_collect

# Find the cells of paths with little setup slack at the slow corner
set critical {}
foreach inst $logic {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] && [get_property $pin slack_max] < $spare_slack_bound} {
            lappend critical $inst
            break
        }
    }
}
set margin [um $spare_keepout]
foreach inst $critical {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
puts [format "spare125: %d cells on paths with less than %.2f ns of setup slack, kept %.1f um clear" \
    [llength $critical] $spare_slack_bound $spare_keepout]

# Place the groups
set targets [spare_fill_holes [spare_targets]]
spare_create $targets $spare_base_cells

spare_legalize
check_placement
spare_measure
spare_tie

# Route the tie nets, then protect any long one with a diode until no antenna rule breaks
global_route -end_incremental
set reports $::env(FLOW_REPORTS)
detailed_route -output_drc $reports/spares_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
tee -variable antenna_log [list check_antennas -report_file $reports/spares_antenna.rpt]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "spare125: no antenna count"
}
if {$antenna_nets > 0} {
    error "spare125: $antenna_nets nets break an antenna rule, see $reports/spares_antenna.rpt"
}
if {[file size $reports/spares_route_drc.rpt] > 0} {
    error "spare125: the router left faults, see $reports/spares_route_drc.rpt"
}
puts "spare125: tie nets routed, no router fault, no antenna net"
spare_list $reports/spare_groups.txt

write_round $::env(STAGE_OUTPUT)
