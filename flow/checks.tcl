# Aquifer-DCF stage checks

# Read the constraints, stopping on any that match nothing or leave logic untimed
proc read_checked_constraints {} {
    tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
    foreach line [split $sdc_log "\n"] {
        if {[regexp {not found|matches nothing|matched nothing|no objects} $line]} {
            error "constraint matches nothing: $line"
        }
    }
    set spare_flops [held_spare_flops]
    tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}

    # An endpoint that only a set_max_delay bounds is listed too, so look for a timed path to each one. The
    # pins of a spare flop whose clock a tie cell holds are left out, and so is a heading that lists no other.
    set untimed {}
    set heading ""
    foreach line [split $setup_log "\n"] {
        if {[regexp {^\s+(\S+)/\S+$} $line -> inst] && [dict exists $spare_flops $inst]} continue
        if {[regexp {^\s+(\S+/\S+)$} $line -> pin] && [llength [get_pins -quiet $pin]] == 1} {
            tee -variable path_log -quiet [list report_checks -to [get_pins $pin] -format end]
            if {[regexp {slack|MET|VIOLATED} $path_log]} continue
        }
        if {[string trim $line] eq "" || [regexp {unconstrained endpoint} $line]} continue
        if {[dict size $spare_flops] && ![regexp {^\s} $line]} {
            set heading [string trim $line]
            continue
        }
        if {$heading ne ""} {
            lappend untimed $heading
            set heading ""
        }
        lappend untimed [string trim $line]
    }

    # A port without a delay starts or ends no path, so check_setup does not list it. Unread and constant
    # inputs and undriven or constant outputs (scan outputs before the stitch) have none either.
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        if {[get_property $port direction] eq "input"} {
            set loads [get_pins -quiet -of_objects [get_nets -quiet $name]]
            if {![llength $loads] || [sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}} continue
            tee -variable port_log -quiet [list report_checks -from $port -format end]
        } else {
            set drivers [get_pins -quiet -of_objects [get_nets -quiet $name]]
            if {![llength $drivers] || [sta::pin_sim_logic_value [lindex $drivers 0]] in {0 1}} continue
            tee -variable port_log -quiet [list report_checks -to $port -format end]
        }
        if {![regexp {slack|MET|VIOLATED} $port_log]} {
            lappend untimed "port $name"
        }
    }
    if {[llength $untimed]} {
        error "constraints leave logic untimed: [join $untimed {, }]"
    }
    puts "check: constraints match and cover every endpoint"
    if {[dict size $spare_flops]} {
        puts "check: [dict size $spare_flops] spare flops left untimed, each with its clock pin held by a tie cell"
    }
}

# Find the spare flops, whose clock pin a tie cell must hold, and stop on one that a clock or other logic drives
proc held_spare_flops {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match spare_* [$inst getName]] || ![$master isSequential]} continue
        set clock_pin [$inst findITerm CLK]
        set net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
        set driver ""
        if {$net ne "NULL" && ![llength [$net getBTerms]]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend driver [[$iterm getInst] getMaster]
                }
            }
        }
        if {[llength $driver] != 1 || ![regexp {^sg13g2_tie(lo|hi)$} [[lindex $driver 0] getName]]} {
            set source [expr {$net eq "NULL" ? "nothing" : "net [$net getName]"}]
            error "spare flop [$inst getName] has its clock pin on $source, not held by a tie cell"
        }
        dict set held [$inst getName] 1
    }
    return $held
}

# Stop on a macro that is unplaced, off the grid, rotated, outside the core or on another macro
proc check_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            error "macro $name is rotated to [$inst getOrient]"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name lies off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name leaves the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "check: [expr {[llength $boxes] / 2}] macros placed legally"
}

# Stop on any supply pin or shape that does not reach the grid
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net {VDD VSS} {
        tee -variable grid_log [list check_power_grid -net $net]
        if {![regexp {All shapes on net \S+ are connected} $grid_log]} {
            error "supply $net is not connected in one piece: [string trim $grid_log]"
        }
    }
    puts "check: every supply pin reaches the grid"
}
