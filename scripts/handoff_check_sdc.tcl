# Aquifer-DCF hand-off constraints standing alone

set commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_case_analysis set_driving_cell set_load set_input_transition set_timing_derate set_max_delay
    set_min_delay set_false_path set_multicycle_path set_disable_timing set_clock_groups set_max_transition
    set_max_capacitance set_max_fanout set_propagated_clock set_input_delay set_output_delay
}
set exceptions {set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_clock_groups}
set queries {get_ports get_clocks get_pins get_cells get_nets all_inputs all_outputs all_clocks all_registers}

if {![llength $argv]} {
    puts "handoff_sdc: FAIL no constraint files named"
    exit 1
}
set failures 0
foreach file $argv {
    if {[catch {open $file} input]} {
        puts "handoff_sdc: FAIL cannot read $file"
        incr failures
        continue
    }
    set lines [split [read $input] "\n"]
    close $input

    # Walk the file by paragraphs; an exception must sit in a paragraph that opens with its reason
    set faults {}
    set reason 0
    set paragraph_start 1
    set count 0
    set exception_count 0
    set number 0
    foreach line $lines {
        incr number
        set text [string trim $line]
        if {$text eq ""} {
            set paragraph_start 1
            continue
        }
        if {[string match "#*" $text]} {
            if {$paragraph_start} {
                set reason 1
            }
            set paragraph_start 0
            continue
        }
        if {$paragraph_start} {
            set reason 0
        }
        set paragraph_start 0
        if {![info complete $text]} {
            lappend faults "line $number: a command runs over several lines"
            continue
        }
        regexp {^(\S+)} $text -> command
        if {$command ni $commands} {
            lappend faults "line $number: $command is no plain constraint"
            continue
        }
        incr count

        # Every nested command must be an object query, and every other word a plain value
        foreach {match nested} [regexp -all -inline {\[([A-Za-z_]\w*)} $text] {
            if {$nested ni $queries} {
                lappend faults "line $number: $nested is no object query"
            }
        }
        if {[regexp {\$} $text]} {
            lappend faults "line $number: a variable stands in the constraint"
        }
        if {$command in {set_input_delay set_output_delay}} {
            if {[regexp {\s-reference_pin\s} $text]} {
                lappend faults "line $number: a port delay counts from a reference pin"
            }
            if {![regexp {\s-clock\s} $text]} {
                lappend faults "line $number: a port delay names no clock"
            }
        }
        if {$command in $exceptions} {
            incr exception_count
            if {!$reason} {
                lappend faults "line $number: $command has no written reason above it"
            }
        }
    }
    if {[llength $faults]} {
        foreach fault $faults {
            puts "handoff_sdc: FAIL [file tail $file] $fault"
        }
        incr failures
    } else {
        puts "handoff_sdc: ok   [file tail $file], $count plain constraints, $exception_count exceptions each under its reason"
    }
}
if {$failures} {
    puts "handoff_sdc: FAIL $failures of [llength $argv] files"
    exit 1
}
puts "handoff_sdc: PASS [llength $argv] files stand alone"
