# Aquifer-DCF hand-off constraints

proc usage {} {
    puts stderr "usage: tclsh handoff_sdc.tcl MODE_SDC LATENCY_TABLE CORNER PERIOD OUTPUT ?-no_driving_cell?"
    exit 2
}
if {[llength $argv] < 5 || [llength $argv] > 6} {
    usage
}
lassign $argv mode_sdc latency_file corner period output option
set driving_cell [expr {$option ne "-no_driving_cell"}]
if {$option ni {"" -no_driving_cell}} {
    usage
}

proc fail {message} {
    puts stderr "handoff_sdc: FAIL $message"
    exit 1
}

# Take the mean clock arrival of each clock in this mode and corner from the table of the layout, a line
# "mode corner clock nanoseconds" each
set mode [file rootname [file tail $mode_sdc]]
if {[catch {open $latency_file} input]} {
    fail "cannot read $latency_file"
}
set latency {}
foreach line [split [read $input] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
        fail "cannot read the line '$line' of $latency_file"
    }
    lassign $line line_mode line_corner clock time
    if {$line_mode eq $mode && $line_corner eq $corner} {
        dict set latency $clock $time
    }
}
close $input
if {![dict size $latency]} {
    fail "no clock latency of mode $mode at $corner in $latency_file"
}
if {![string is double -strict $period]} {
    fail "period '$period' is not a number"
}

# Write an argument as SDC text: object queries stand as written, lists go in braces
proc word {value} {
    if {[regexp {^\[.*\]$} $value] || [regexp {^[-+\w.:*]+$} $value]} {
        return $value
    }
    return "{$value}"
}
proc emit {words} {
    lappend ::lines [join [lmap value $words {word $value}]]
}

# Take the port delays to the clock port. The budgets count from the mean arrival at the registers, and that
# arrival is derated like any clock path: an input arrives by the late arrival for setup and by the early one
# for hold, and an output is due by the early arrival for setup and by the late one for hold.
set derate {early 1.0 late 1.0}
set port_delays 0
proc port_delay {command arguments} {
    set clock ""
    set value ""
    set sides {}
    set words [list $command]
    set count [llength $arguments]
    for {set index 0} {$index < $count} {incr index} {
        set argument [lindex $arguments $index]
        switch -glob -- $argument {
            -clock {
                set clock [lindex $arguments [incr index]]
                lappend words -clock $clock
            }
            -reference_pin {
                fail "$command has a reference pin, which a hand-off constraint can't keep"
            }
            -max - -min {
                lappend sides $argument
                lappend words @side
            }
            -* {
                lappend words $argument
            }
            default {
                if {$value eq "" && [string is double -strict $argument]} {
                    set value $argument
                    lappend words @value
                } else {
                    lappend words $argument
                }
            }
        }
    }
    if {$clock eq "" || $value eq ""} {
        fail "$command [join $arguments] names no clock or no delay"
    }
    if {![dict exists $::latency $clock]} {
        fail "no latency of clock $clock"
    }
    if {[llength $sides] > 1} {
        fail "$command [join $arguments] names both -max and -min"
    }
    if {![llength $sides]} {
        set sides {-max -min}
        set words [linsert $words 1 @side]
    }
    incr ::port_delays
    foreach side $sides {
        set arrival [dict get $::derate [expr {($side eq "-max") == ($command eq "set_input_delay") ? "late" : "early"}]]
        set shift [expr {$arrival * [dict get $::latency $clock]}]
        if {$command eq "set_output_delay"} {
            set shift [expr {-$shift}]
        }
        set line [lmap word $words {
            switch -- $word {
                @side { set side }
                @value { format %.3f [expr {$value + $shift}] }
                default { set word }
            }
        }]
        emit $line
    }
}

# Keep the derates of clock paths, which must come before the first port delay. Where cells and nets
# differ, the wider of the two counts.
proc timing_derate {arguments} {
    emit [list set_timing_derate {*}$arguments]
    if {$::port_delays} {
        fail "set_timing_derate after a port delay, which was then taken without it"
    }
    set value [lsearch -inline -regexp $arguments {^[0-9.]+$}]
    if {$value eq ""} {
        fail "set_timing_derate [join $arguments] gives no factor"
    }
    foreach side {early late} {
        if {"-$side" in $arguments || !("-early" in $arguments || "-late" in $arguments)} {
            set current [dict get $::derate $side]
            dict set ::derate $side [expr {$side eq "early" ? min($current, $value) : max($current, $value)}]
        }
    }
}

# Stand-ins for the commands that a mode's constraints use
set mode_interp [interp create -safe]
foreach query {get_ports get_clocks get_pins get_cells get_nets} {
    $mode_interp alias $query apply {{query patterns} {
        if {[llength $patterns] == 1 && [regexp {^[\w.*]+$} $patterns]} {
            return "\[$query $patterns\]"
        }
        return "\[$query {$patterns}\]"
    }} $query
}
foreach query {all_inputs all_outputs all_clocks all_registers} {
    $mode_interp alias $query apply {{query args} { return "\[[join [list $query {*}$args]]\]" }} $query
}
foreach command {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_case_analysis set_load set_input_transition set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_clock_groups set_max_transition
    set_max_capacitance set_max_fanout set_propagated_clock
} {
    $mode_interp alias $command apply {{command args} { emit [list $command {*}$args] }} $command
}
$mode_interp alias set_driving_cell apply {{args} {
    if {$::driving_cell} {
        emit [list set_driving_cell {*}$args]
    }
}}
$mode_interp alias set_timing_derate apply {{args} { timing_derate $args }}
$mode_interp alias set_input_delay apply {{args} { port_delay set_input_delay $args }}
$mode_interp alias set_output_delay apply {{args} { port_delay set_output_delay $args }}

# Leave out the procedures that measure the mean arrival, since each budget now counts from its clock port
$mode_interp alias source apply {{file} {
    if {[file tail $file] ne "sdc.tcl"} {
        fail "the mode's constraints source $file, which the hand-off constraints can't carry"
    }
    foreach {clock time} $::latency {
        lappend arrivals [format "%.3f ns on %s" $time $clock]
    }
    set ::comments {}
    lappend ::lines "# Port delays count from the clock ports. They include the mean clock arrival at the registers of" \
        "# this layout at $::corner, [join $arrivals { and }], to which the budgets count, derated by" \
        "# [dict get $::derate early] and [dict get $::derate late] as the clock paths are."
}}
$mode_interp alias at_mean_arrival apply {{clock} {
    if {![dict exists $::latency $clock]} {
        fail "no latency of clock $clock"
    }
    return [list -clock $clock]
}}
$mode_interp alias mean_clock_arrival apply {{clock args} {
    if {![dict exists $::latency $clock]} {
        fail "no latency of clock $clock"
    }
    return [dict get $::latency $clock]
}}
$mode_interp eval [list set clk_period $period]

# Walk the mode's constraints command by command, keeping comments and blank lines where they stand. A
# paragraph whose commands write nothing, such as the one that reads those procedures, is left out with its
# comment.
if {[catch {open $mode_sdc} input]} {
    fail "cannot read $mode_sdc"
}
set source_lines [split [read $input] "\n"]
close $input
set written [list "# Aquifer-DCF $mode mode at $corner, written by [info script] from $mode_sdc"]
set lines {}
set comments {}
set command ""
if {[string match "#*" [lindex $source_lines 0]]} {
    set source_lines [lrange $source_lines 1 end]
}
foreach line [concat $source_lines {""}] {
    if {$command eq "" && [string trim $line] eq ""} {
        if {[llength $lines]} {
            lappend written "" {*}$comments {*}$lines
        }
        set comments {}
        set lines {}
        continue
    }
    if {$command eq "" && [string match "#*" [string trim $line]]} {
        if {[llength $lines]} {
            lappend written "" {*}$comments {*}$lines
            set lines {}
            set comments {}
        }
        lappend comments $line
        continue
    }
    append command $line "\n"
    if {![info complete $command]} {
        continue
    }
    if {[catch {$mode_interp eval $command} message]} {
        fail "$mode_sdc: $message in: [string trim $command]"
    }
    set command ""
}
if {[string trim $command] ne ""} {
    fail "$mode_sdc ends inside a command"
}

# The clock tree is built, so its delays count
lappend written "" "# Clock tree as built" "set_propagated_clock \[all_clocks\]"

set out [open $output w]
puts $out [join $written "\n"]
close $out
puts "handoff_sdc: wrote $output, $mode mode at $corner, [llength [lsearch -all -regexp $written {^set_(input|output)_delay}]] port delays"
