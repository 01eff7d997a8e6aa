# Aquifer-DCF path floors at the ECO clock

# For the worst path of each class at the slow corner, split the period into what sizing and buffering can
# change (the logic and wire between the launch output and the capture pin) and what it can't: the launch
# clock arrival from the frozen tree, the clock-to-output of a frozen flop or macro, the capture register's
# setup, the uncertainty and the capture clock arrival. The floor is the period that the path would need
# with no logic and no wire. A bounded crossing counts from its bound, and the APB registers from pclk.
source [file join [file dirname [info script]] .. flow load_corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
set ::clk_period $eco_clk_period
read_functional_mode
read_spef -corner slow $::env(FLOORS_SPEF)

# Read the late arrival of a clock pin, in ns
proc late_clock_arrival {pin} {
    tee -variable text -quiet [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "floors: no rising clock arrival at [get_full_name $pin]"
    }
    return $late
}

# Print the split of the worst path of one class
proc report_floor {name args} {
    set ends [find_timing_paths -scenes slow -path_delay max {*}$args]
    if {![llength $ends]} {
        error "floors: class '$name' has no timed path"
    }
    set end [lindex $ends 0]
    set points [$end points]
    set start_pin [[lindex $points 0] pin]
    set start_time [expr {[[lindex $points 0] arrival] * 1e9}]
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    set required [expr {[$end data_required_time] * 1e9}]
    set setup [expr {[$end margin] * 1e9}]
    set crpr [expr {[$end crpr] * 1e9}]
    set capture [expr {[[$end target_clk_path] arrival] * 1e9}]
    set uncertainty [expr {[$end target_clk_arrival] * 1e9 + $crpr - $setup - $required}]
    set period [expr {[$end target_clk_time] * 1e9}]

    # Launch clock at a register or macro; a port's input delay counts as its launch
    if {![$start_pin is_top_level_port]} {
        set launch ""
        foreach clock_pin [get_pins -of_objects [$start_pin instance] -filter "is_clock"] {
            if {![catch {late_clock_arrival $clock_pin} launch]} {
                break
            }
        }
        set output [expr {$start_time - $launch}]
    } else {
        set launch 0.0
        set output $start_time
    }
    set logic [expr {$arrival - $start_time}]
    set floor [expr {$period - ($required - $arrival) - $logic}]
    puts [format "floors: %-28s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s -> %s" $name \
        $period $launch $output $setup $uncertainty [expr {$capture + $crpr}] $floor $logic [expr {$required - $arrival}] \
        [get_full_name $start_pin] [get_full_name [$end pin]]]
}

puts [format "floors: %-28s %7s %7s %7s %7s %7s %7s %7s %7s %7s  %s" class period launch output setup uncert capture floor logic slack path]

# SRAM reads and writes
foreach macro [get_cells -filter "ref_name =~ RM_*"] {
    set name [join [lrange [split [get_full_name $macro] .] 0 1] .]
    report_floor "$name read" -through [get_pins -of_objects $macro -filter "direction == output"]
    report_floor "$name write" -to [get_pins -of_objects $macro -filter "direction == input"]
}

# Register paths, by the unit that captures them
foreach unit {u_input u_rules u_window u_tree u_cache u_dose u_refracture u_outbuf u_violations u_crossing u_registers} {
    report_floor "$unit registers" -from [all_registers -clock_pins] -to [get_pins $unit.*/D]
}

# Ports
report_floor "shot input" -from [get_ports {in_valid in_data[*] out_ready}]
report_floor "shot output" -to [get_ports {in_ready out_valid out_data[*]}]
report_floor "violation stream" -through [get_ports {viol_*}]
report_floor "APB" -through [get_ports {apb_*}]
