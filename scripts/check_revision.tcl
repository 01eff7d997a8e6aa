# REVISION tie cell check

set failures 0
proc fail {message} {
    global failures
    puts "check_revision: FAIL $message"
    incr failures
}

# Read the settings, the views and the layout or netlist
if {![info exists ::env(FLOW_SETTINGS)] || ![file readable $::env(FLOW_SETTINGS)]} {
    puts "check_revision: FAIL cannot read FLOW_SETTINGS"
    exit 1
}
if {[info exists ::env(REVISION_CHECK_NETLIST)]} {
    set input $::env(REVISION_CHECK_NETLIST)
} elseif {[info exists ::env(REVISION_CHECK_DEF)]} {
    set input $::env(REVISION_CHECK_DEF)
} else {
    puts "check_revision: FAIL neither REVISION_CHECK_DEF nor REVISION_CHECK_NETLIST is set"
    exit 1
}
if {![file readable $input]} {
    puts "check_revision: FAIL cannot read $input"
    exit 1
}
if {[catch {
    source $::env(FLOW_SETTINGS)
    source [file join [file dirname [info script]] .. eco metal125_settings.tcl]
    # Take a later stepping's values where its settings name them
    if {[info exists ::env(REVISION_SETTINGS)]} {
        source $::env(REVISION_SETTINGS)
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    if {[info exists ::env(REVISION_CHECK_NETLIST)]} {
        read_liberty $cell_liberty
        read_verilog $input
        link_design $::env(TOP)
    } else {
        read_def $input
    }
} message]} {
    puts "check_revision: FAIL $input was not read: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "check_revision: FAIL no design in $input"
    exit 1
}
puts "check_revision: read $input, [llength [$block getInsts]] instances"

# Cells that repair may put on a path
proc is_buffer {master} {
    return [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $master]
}
proc is_inverter {master} {
    return [regexp {^sg13g2_inv_\d+$} $master]
}
proc is_diode {master} {
    return [expr {$master eq "sg13g2_antennanp"}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Follow a pin back through buffers and inverters to the cell that drives it; give that cell's output pin,
# the count of inverters and the count of all cells on the way
proc trace_back {iterm} {
    set inversions 0
    set net [$iterm getNet]
    for {set cells 0} {$cells < 100} {incr cells} {
        if {$net eq "NULL"} {
            error "[pin_name $iterm] is not connected"
        }
        if {[llength [$net getBTerms]]} {
            error "[pin_name $iterm] comes from port [[lindex [$net getBTerms] 0] getName]"
        }
        set drivers [output_pins $net]
        if {[llength $drivers] != 1} {
            error "net [$net getName] behind [pin_name $iterm] has [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![is_buffer $master] && ![is_inverter $master]} {
            return [list $driver $inversions $cells]
        }
        if {[is_inverter $master]} {
            incr inversions
        }
        set iterm [$inst findITerm A]
        set net [$iterm getNet]
    }
    error "no driving cell within 100 buffers of [pin_name $iterm]"
}

# List the pins that a net reaches past buffers and inverters, ports as port names, antenna diodes left out
proc loads_beyond {net} {
    set loads [lmap bterm [$net getBTerms] {string cat "port " [$bterm getName]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[is_diode $master]} continue
        if {[is_buffer $master] || [is_inverter $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[loads_beyond [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Find the read data registers, whose names keep a suffix of the mapping
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.read_data\[(\d+)\](\$.*)?$} [string map [list "\\" ""] [$inst getName]] -> bit]} {
        dict lappend registers $bit $inst
    }
}

# Trace each bit from its register to its multiplexer, and from there to the tie cell of its constant
proc trace_bit {bit register} {
    set data [$register findITerm D]
    if {$data eq "NULL"} {
        error "[$register getName] has no D pin"
    }
    lassign [trace_back $data] output inversions cells
    set gate [$output getInst]
    set master [[$gate getMaster] getName]
    if {![regexp {^sg13g2_mux2_\d+$} $master]} {
        error "D of [$register getName] comes from [$gate getName] ($master), not from a multiplexer of its own"
    }
    dict set ::gates $bit $gate
    if {$inversions % 2} {
        error "$inversions inverters between [$gate getName] and [$register getName]"
    }
    lassign [trace_back [$gate findITerm S]] select select_inversions
    if {[regexp {^sg13g2_tie} [[[$select getInst] getMaster] getName]]} {
        error "select of [$gate getName] is held by tie cell [[$select getInst] getName]"
    }
    lassign [trace_back [$gate findITerm A1]] tie_output tie_inversions tie_cells
    set tie [$tie_output getInst]
    set tie_master [[$tie getMaster] getName]
    if {$tie_master ni {sg13g2_tiehi sg13g2_tielo}} {
        error "A1 of [$gate getName] comes from [$tie getName] ($tie_master), not from a tie cell"
    }
    set read [expr {($tie_master eq "sg13g2_tiehi") ^ ($tie_inversions % 2)}]
    set value [dict get $::revision_bits $bit]
    if {$read != $value} {
        error "reads $read from [$tie getName] ($tie_master, $tie_inversions inverters), the value is $value"
    }
    return [dict create gate $gate tie $tie tie_output $tie_output cells [expr {$cells + $tie_cells}] \
        select "[[$select getInst] getName] $select_inversions"]
}
set traced [dict create]
set gates [dict create]
foreach bit [lsort -integer [dict keys $revision_bits]] {
    set count [expr {[dict exists $registers $bit] ? [llength [dict get $registers $bit]] : 0}]
    if {$count != 1} {
        dict set traced $bit [list error "$count registers u_registers.read_data\[$bit\]"]
    } elseif {[catch {trace_bit $bit [dict get $registers $bit]} found]} {
        dict set traced $bit [list error $found]
    } else {
        dict set traced $bit [list found $found]
    }
}

# Hold each tie cell to its own bit, and every bit to one select
set selects {}
set passed 0
dict for {bit result} $traced {
    lassign $result kind found
    if {$kind eq "error"} {
        fail "bit $bit: $found"
        continue
    }
    set gate [dict get $found gate]
    set tie [dict get $found tie]
    lappend selects [dict get $found select]
    set own 1
    foreach load [loads_beyond [[dict get $found tie_output] getNet]] {
        if {[string match "port *" $load]} {
            fail "bit $bit: tie cell [$tie getName] also drives $load"
            set own 0
            continue
        }
        if {[$load getInst] eq $gate && [[$load getMTerm] getName] eq "A1"} continue
        set other ""
        dict for {other_bit other_gate} $gates {
            if {$other_gate eq [$load getInst]} {
                set other " of bit $other_bit"
            }
        }
        fail "bit $bit: tie cell [$tie getName] is shared, it also drives [pin_name $load]$other"
        set own 0
    }
    if {$own} {
        puts "check_revision: bit $bit = [dict get $revision_bits $bit] from [$tie getName] ([[$tie getMaster] getName])\
            through [$gate getName] (repair cells on its paths: [dict get $found cells])"
        incr passed
    }
}
if {[llength [lsort -unique $selects]] > 1} {
    fail "the bits' multiplexers select on different signals: [join [lsort -unique $selects] {, }]"
}

if {$failures} {
    puts "check_revision: FAIL $failures [expr {$failures == 1 ? "fault" : "faults"}] in the REVISION bits"
    exit 1
}
puts "check_revision: PASS $passed REVISION bits each from a tie cell of its own"
exit 0
