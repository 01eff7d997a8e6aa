# Aquifer-DCF port timing of a hand-off view

proc fail {message} {
    puts "handoff_ports: FAIL $message"
    exit 1
}

foreach name {HANDOFF_LOAD HANDOFF_CORNER HANDOFF_TOP HANDOFF_SDC HANDOFF_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {HANDOFF_LOAD HANDOFF_SDC} {
    if {![file readable $::env($name)]} {
        fail "cannot read $name $::env($name)"
    }
}
set top $::env(HANDOFF_TOP)

# Read the corner's cells and SRAMs
if {[catch {source $::env(HANDOFF_LOAD)} message]} {
    fail $message
}
set corner_name $handoff_corner_name

# The routed netlist with its parasitics, or the timing model in a wrapper of the same ports
if {[info exists ::env(HANDOFF_LIBERTY)] && $::env(HANDOFF_LIBERTY) ne ""} {
    if {![file readable $::env(HANDOFF_LIBERTY)]} {
        fail "cannot read HANDOFF_LIBERTY $::env(HANDOFF_LIBERTY)"
    }
    read_liberty $::env(HANDOFF_LIBERTY)
    set model [lindex [get_lib_cells -quiet */$top] 0]
    if {$model eq ""} {
        fail "no cell $top in $::env(HANDOFF_LIBERTY)"
    }

    # Write a wrapper with one port for each pin of the model
    set names {}
    set declarations {}
    set connections {}
    set ports [$model liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        set name [$port name]
        set range ""
        set bit $name
        if {[$port is_bus]} {
            set indices {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                regexp {\[(\d+)\]$} [$member name] -> index
                lappend indices $index
                set bit [$member name]
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        set direction [get_property [lindex [get_lib_pins $top/$bit] 0] direction]
        if {$direction ni {input output}} {
            fail "pin $name of the model is $direction"
        }
        lappend names $name
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    }
    $ports finish
    set wrapper [file rootname $::env(HANDOFF_TABLE)]_wrapper.v
    set output [open $wrapper w]
    puts $output "module ${top}_wrapper ([join $names {, }]);"
    puts $output [join $declarations "\n"]
    puts $output "  $top u_block (\n[join $connections ",\n"]\n  );"
    puts $output "endmodule"
    close $output
    read_verilog $wrapper
    link_design ${top}_wrapper
    read_sdc $::env(HANDOFF_SDC)
    set design "the model [file tail $::env(HANDOFF_LIBERTY)] in a wrapper"
} else {
    foreach name {HANDOFF_NETLIST HANDOFF_SPEF} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            fail "cannot read $name"
        }
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $top
    read_sdc $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_SPEF)
    set design "[file tail $::env(HANDOFF_NETLIST)] with [file tail $::env(HANDOFF_SPEF)]"
}
puts "handoff_ports: $corner_name: $design, constraints [file tail $::env(HANDOFF_SDC)]"

# Time the design before the arrivals are read, which the timer does not do on its own
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the worst setup and hold slack of the paths from each input and to each output that is not a clock,
# and the latest and earliest arrival at each output, which is its clock-to-output. INF stands for no path.
proc worst_slack {side direction port} {
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst INF
    foreach end [find_timing_paths $key $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {abs($slack) > 1e20} {
            continue
        }
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "INF" ? $worst : [format %.4f $worst]}]
}
proc arrival {pin side} {
    set times {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            lappend times $value
        }
    }
    if {![llength $times]} {
        return INF
    }
    return [format %.4f [tcl::mathfunc::$side {*}$times]]
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set output [open $::env(HANDOFF_TABLE) w]
puts $output "# port direction setup_slack hold_slack late_arrival early_arrival"
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    set late -
    set early -
    if {$direction eq "output"} {
        set pin [sta::get_port_pin $port]
        set late [arrival $pin max]
        set early [arrival $pin min]
    }
    puts $output [join [list $name $direction [worst_slack max $direction $port] [worst_slack min $direction $port] $late $early]]
    incr count
}
close $output
puts "handoff_ports: $corner_name: $count ports written to $::env(HANDOFF_TABLE)"
