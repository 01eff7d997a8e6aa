# Aquifer-DCF repair on extracted wires

# Even out the clock tree on the slow corner's extraction first, where the settings give a skew to aim at.
# Each round routes and extracts the changed clock nets again. The rounds also take down the cells from a
# clock's port to its first branch, which every sink shares, so these buffers get their built sizes back.
# That gives back insertion delay and leaves the skew as it is.
if {$corner eq "slow" && [info exists routed_clock_max_skew]} {
    set shared_cells {}
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {[llength $sources] == 0} {
            continue
        }
        set net [get_nets -of_objects $sources]
        while {1} {
            set loads [get_pins -of_objects $net -filter "direction==input"]
            if {[llength $loads] != 1} {
                break
            }
            set cell [get_cells -of_objects $loads]
            if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                break
            }
            lappend shared_cells [list $cell [get_property $cell ref_name]]
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        }
    }
    repair_clock_tree -max_skew $routed_clock_max_skew -extract_args [list -ext_model_file $routed_rules]
    foreach item $shared_cells {
        lassign $item cell master
        if {[get_property $cell ref_name] ne $master} {
            puts "routed_repair: [get_full_name $cell] back to $master"
            replace_cell $cell $master
        }
    }
    detailed_route
}

# Repair setup and hold on the router's extraction, then route and extract again, taking back rounds that lose
set options [list -all_gains -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $routed_rules]]
if {$routed_skip_hold} {
    lappend options -skip_hold
}
repair_routed_timing {*}$options
