# Aquifer-DCF ECO round start and end

source [file join [file dirname [info script]] .. flow load_corners.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Time the functional mode at the raised clock, which func.sdc takes from clk_period
set ::clk_period $eco_clk_period
read_functional_mode

# Time the previous layout on its extracted wires
proc read_input_parasitics {} {
    foreach {scene corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        read_spef -corner $scene $::env(STAGE_SPEF_STEM)_$corner.spef
    }
}

# Hold what the ECO must not change: registers, clock gates, macros, and the clock tree's nets and drivers.
# set_dont_touch stops sizing only, and the legalization of new and resized cells moved clock buffers, so each
# clock-net driver that is PLACED is also made FIRM for the round. write_round gives them their status back,
# so that the written layout differs from the base only where the ECO changed it. Registers are not made FIRM:
# in the crowded allocator that took 0.065 ns of setup slack at sign-off, and the legalizer slides a few of
# them along their rows, which the frozen comparison allows.
set firm_cells {}
proc hold_frozen_cells {} {
    set held_cells 0
    set held_nets 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in [concat $::flop_masters $::scan_master $::clock_gate_masters]} {
            set_dont_touch [get_cells [$inst getName]]
            incr held_cells
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set_dont_touch [get_nets [$net getName]]
        incr held_nets
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set_dont_touch [get_cells [$driver getName]]
                if {[$driver getPlacementStatus] eq "PLACED"} {
                    $driver setPlacementStatus FIRM
                    lappend ::firm_cells $driver
                }
                incr held_cells
            }
        }
    }
    puts "eco: held $held_cells cells and $held_nets clock nets, [llength $::firm_cells] cells FIRM in place"
}

# Give the held cells their status back, fill the rows again, save the round, and time it on each corner's
# extracted wires
proc write_round {output} {
    foreach inst $::firm_cells {
        $inst setPlacementStatus PLACED
    }
    set ::firm_cells {}

    add_shift_mode
    filler_placement $::fill_cells
    global_connect
    check_placement
    check_supplies

    set stem [file rootname $output]
    write_db $output
    write_def $stem.def
    write_verilog -remove_cells $::fill_cells $stem.v

    foreach {corner scale} $::rc_scale name $::signoff_corners {
        extract_parasitics -ext_model_file $::env(ECO_RULES_STEM)_$corner.rules
        write_spef ${stem}_$name.spef
    }
    foreach {scene corner} {slow slow_1p08V_125C fast fast_1p32V_m40C shift_slow slow_1p08V_125C shift_fast fast_1p32V_m40C} {
        read_spef -corner $scene ${stem}_$corner.spef
    }
    set report $::env(FLOW_REPORTS)/[file tail $stem]_timing.rpt
    close [open $report w]
    foreach scene {slow fast shift_slow shift_fast} {
        foreach side {max min} {
            report_checks -scenes $scene -path_delay $side -group_path_count $::path_count -endpoint_path_count 1 -format end -digits 3 >> $report
            report_checks -scenes $scene -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/[file tail $stem]_limits.rpt
    report_corner_slack
    report_design_area
}
