# Aquifer-DCF timing model against the routed netlist

if {[llength $argv] != 5} {
    puts "usage: tclsh handoff_compare.tcl NETLIST_TABLE MODEL_TABLE CORNER TOLERANCE_NS LISTED_MISSES"
    exit 2
}
lassign $argv netlist_table model_table corner tolerance misses

# Read a table of handoff_ports.tcl into a dict by port
proc read_table {file} {
    if {[catch {open $file} input]} {
        puts "handoff_model: FAIL cannot read $file"
        exit 1
    }
    set rows {}
    foreach line [split [read $input] "\n"] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 6} {
            puts "handoff_model: FAIL cannot read the line '$line' of $file"
            exit 1
        }
        dict set rows [lindex $line 0] [lrange $line 1 end]
    }
    close $input
    if {![dict size $rows]} {
        puts "handoff_model: FAIL no ports in $file"
        exit 1
    }
    return $rows
}
set netlist [read_table $netlist_table]
set model [read_table $model_table]

# Compare each figure: both missing agrees, one missing does not
proc is_figure {value} {
    expr {[string is double -strict $value] && $value ne "INF"}
}
proc gap {netlist_value model_value} {
    if {$netlist_value eq $model_value} {
        return 0.0
    }
    if {![is_figure $netlist_value] || ![is_figure $model_value]} {
        return INF
    }
    return [expr {$model_value - $netlist_value}]
}
set figures {setup_slack hold_slack late_output early_output}
set worst [dict create]
foreach figure $figures {
    dict set worst $figure [list 0.0 -]
}
set faults {}
set listed {}
set compared 0
dict for {port row} $netlist {
    if {![dict exists $model $port]} {
        lappend faults "$port is not in the model"
        continue
    }
    set other [dict get $model $port]
    if {[lindex $row 0] ne [lindex $other 0]} {
        lappend faults "$port is [lindex $row 0] in the netlist and [lindex $other 0] in the model"
        continue
    }
    set outside {}
    foreach figure $figures netlist_value [lrange $row 1 end] model_value [lrange $other 1 end] {
        set difference [gap $netlist_value $model_value]
        if {$difference eq "INF" || abs($difference) > $tolerance} {
            lappend outside "$figure $model_value in the model, $netlist_value in the netlist"
        } elseif {abs($difference) > abs([lindex [dict get $worst $figure] 0])} {
            dict set worst $figure [list $difference $port]
        }
    }
    if {$port in $misses} {
        if {[llength $outside]} {
            lappend listed "$port: [join $outside {, }]"
        } else {
            lappend faults "$port agrees within $tolerance ns but is listed as a miss"
        }
    } elseif {[llength $outside]} {
        lappend faults "$port: [join $outside {, }]"
    }
    incr compared
}
dict for {port row} $model {
    if {![dict exists $netlist $port]} {
        lappend faults "$port is in the model only"
    }
}

# Clock-to-output over all outputs, in each view
proc output_range {rows} {
    set late {}
    set early {}
    dict for {port row} $rows {
        lassign $row direction setup hold latest earliest
        if {$direction eq "output" && [is_figure $latest] && [is_figure $earliest]} {
            lappend late $latest
            lappend early $earliest
        }
    }
    if {![llength $late]} {
        return "none"
    }
    format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}
puts "handoff_model: $corner: clock to output [output_range $model] in the model, [output_range $netlist] in the netlist"
foreach figure $figures {
    lassign [dict get $worst $figure] difference port
    puts [format "handoff_model: %s: largest %s gap %+.3f ns at %s" $corner $figure $difference $port]
}
foreach line $listed {
    puts "handoff_model: $corner: listed miss $line"
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "handoff_model: FAIL $corner: $fault"
    }
    puts "handoff_model: FAIL $corner: [llength $faults] ports outside $tolerance ns of the netlist"
    exit 1
}
puts "handoff_model: PASS $corner: $compared ports within $tolerance ns of the netlist, [llength $listed] listed misses"
