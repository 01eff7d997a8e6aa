# Aquifer-DCF metal-only REVISION register

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare125_settings.tcl]
source [file join [file dirname [info script]] metal125_settings.tcl]
read_input_parasitics
report_corner_slack

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Follow the changes for the global router; cells and fill stay as they are
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set changed_nets {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "metal125: [$net getName] has no driving cell"
}

proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Find a register by its name in the RTL, which the flop keeps with a suffix of the mapping
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set plain [string map [list "\\" ""] [$inst getName]]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal125: [llength $found] registers match $name"
    }
    set inst [lindex $found 0]
    if {[[$inst getMaster] getName] ne $::scan_master} {
        error "metal125: [$inst getName] is no register"
    }
    return $inst
}

# Find the net that an input port's buffer drives
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "metal125: no port $name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    return [$output getNet]
                }
            }
        }
    }
    error "metal125: port $name has no input buffer"
}

# Move a pin to another net, and note both nets for routing. Registers are held from earlier stages, so
# their hold is lifted for the move alone.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::changed_nets $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::changed_nets $net
    $inst setDoNotTouch $held
}

# Read logic of the APB registers: the read data and error registers, and their middle
set read_registers {}
foreach bit [lsort -integer [dict keys $revision_bits]] {
    lappend read_registers [register "u_registers.read_data\[$bit\]"]
}
set error_register [register u_registers.slave_error]
set ready_register [register u_registers.slave_ready]
set centre_x 0.0
set centre_y 0.0
foreach inst [concat $read_registers [list $error_register]] {
    lassign [$inst getLocation] x y
    set centre_x [expr {$centre_x + $x}]
    set centre_y [expr {$centre_y + $y}]
}
set centre_x [expr {$centre_x / ([llength $read_registers] + 1)}]
set centre_y [expr {$centre_y / ([llength $read_registers] + 1)}]
puts [format "metal125: APB read logic at %.1f %.1f um" [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]

# Take the spare groups nearest the read logic, one for each REVISION bit
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_(\w+)$} [$inst getName] -> group kind]} {
        dict set groups $group $kind $inst
    }
}
set distances {}
dict for {group members} $groups {
    lassign [[dict get $members tielo] getLocation] x y
    lappend distances [list $group [expr {hypot($x - $centre_x, $y - $centre_y) / $dbu}]]
}
set chosen [lrange [lsort -real -index 1 $distances] 0 [expr {[dict size $revision_bits] - 1}]]
set free {}
foreach entry $chosen {
    lassign $entry group distance
    dict for {kind inst} [dict get $groups $group] {
        if {[regexp {^(nand2|nor2|inv)_\d+$|^(buf|diode_\d+)$} $kind]} {
            dict lappend free [regsub {_\d+$} $kind ""] $inst
        }
    }
}
set used {}

# Take a free spare of a kind, off its tie net and out of hold
proc take {kind purpose} {
    set spares [dict get $::free $kind]
    if {![llength $spares]} {
        error "metal125: no $kind spare left for $purpose"
    }
    set inst [lindex $spares 0]
    dict set ::free $kind [lrange $spares 1 end]
    $inst setDoNotTouch 0
    lappend ::used [list $inst $purpose]
    return $inst
}

# Wire a spare gate: inputs from nets, output onto a new net of the given name
proc gate {kind purpose inputs output} {
    set inst [take $kind $purpose]
    foreach {pin net} $inputs {
        move_pin [$inst findITerm $pin] $net
    }
    set net [odb::dbNet_create $::block $output]
    if {$net eq "NULL"} {
        error "metal125: could not add net $output"
    }
    move_pin [$inst findITerm Y] $net
    return $net
}

# Feed a source net to new loads through a spare buffer where its fanout would pass the limit
proc source_net {name count} {
    set net [port_net $name]
    if {[loads_of $net] + $count > $::fanout_limit} {
        set buffer [take buf "$name beyond its fanout"]
        move_pin [$buffer findITerm A] $net
        set net [odb::dbNet_create $::block revision_[regsub -all {\W} $name _]]
        move_pin [$buffer findITerm X] $net
    }
    return $net
}

# Decode a read of word 9 in a capture cycle: address bits 2 and 5 high, the other word bits low, a read,
# psel, and no access phase of a ready slave
set address [dict create]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    dict set address $bit [source_net "apb_paddr\[$bit\]" 1]
}
set ready [[$ready_register findITerm Q] getNet]
set low_34 [gate nor2 "address bits 3 and 4 low" [list A [dict get $address 3] B [dict get $address 4]] revision_address_low_34]
set low_67 [gate nor2 "address bits 6 and 7 low" [list A [dict get $address 6] B [dict get $address 7]] revision_address_low_67]
set low_89 [gate nor2 "address bits 8 and 9 low" [list A [dict get $address 8] B [dict get $address 9]] revision_address_low_89]
set low_1011 [gate nor2 "address bits 10 and 11 low" [list A [dict get $address 10] B [dict get $address 11]] revision_address_low_1011]
set high_n [gate nand2 "address bits 2 and 5 high" [list A [dict get $address 2] B [dict get $address 5]] revision_address_high_n]
set low_n [gate nand2 "address bits 3, 4, 6 and 7 low" [list A $low_34 B $low_67] revision_address_low_lower_n]
set upper_n [gate nand2 "address bits 8 to 11 low" [list A $low_89 B $low_1011] revision_address_low_upper_n]
set access_n [gate nand2 "access phase of a ready slave" [list A [source_net apb_penable 1] B $ready] revision_access_n]
set capture_n [gate nand2 "capture" [list A [source_net apb_psel 1] B $access_n] revision_capture_n]
set word_low [gate nor2 "word bits 1, 2 and 4 to 9 low" [list A $low_n B $upper_n] revision_word_low]
set read_high [gate nor2 "word bits 0 and 3 high in a read" [list A $high_n B [source_net apb_pwrite 1]] revision_read_high]
set select_n [gate nand2 "read of word 9" [list A $word_low B $read_high] revision_select_n]
set select [gate nor2 "read of word 9 in a capture cycle" [list A $select_n B $capture_n] revision_select]
set select_inverted [gate inv "read of word 9 inverted" [list A $select] revision_select_inverted]

# Clear the error of a read of word 9
set error_data [[$error_register findITerm D] getNet]
set error_n [gate nand2 "error cleared" [list A $error_data B $select_inverted] revision_error_n]
set error_new [gate inv "error register input" [list A $error_n] revision_error]
move_pin [$error_register findITerm D] $error_new

# Set each value bit in a read of word 9, from its own group's tie cell: its tie-low for a 0, its tie-high for
# a 1, so that a later metal change can set another value there
foreach entry $chosen register $read_registers bit [lsort -integer [dict keys $revision_bits]] {
    lassign $entry group distance
    set members [dict get $groups $group]
    set value [dict get $revision_bits $bit]
    if {$value} {
        set tie [dict get $members tiehi]
        set tie_net [[$tie findITerm L_HI] getNet]
        lappend used [list $tie "REVISION bit $bit high"]
    } else {
        set tie_net [[[dict get $members tielo] findITerm L_LO] getNet]
        lappend used [list [dict get $members tielo] "REVISION bit $bit low"]
    }
    set data [[$register findITerm D] getNet]
    set cell [dict get $members a21oi]
    $cell setDoNotTouch 0
    lappend used [list $cell "REVISION bit $bit"]
    move_pin [$cell findITerm A1] $select
    move_pin [$cell findITerm A2] $tie_net
    move_pin [$cell findITerm B1] $data
    set bit_n [odb::dbNet_create $block revision_bit${bit}_n]
    move_pin [$cell findITerm Y] $bit_n
    set bit_new [gate inv "read data bit $bit input" [list A $bit_n] revision_bit$bit]
    move_pin [$register findITerm D] $bit_new
    puts [format "metal125: REVISION bit %d = %d from %s, group %.1f um from the read logic" $bit $value $group $distance]
}

# List the spares used
foreach entry $used {
    lassign $entry inst purpose
    lassign [$inst getLocation] x y
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    puts [format "metal125: used %-22s %-18s %6.1f um from the read logic, %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {hypot($x - $centre_x, $y - $centre_y) / $dbu}] $purpose]
}
puts "metal125: [llength $used] spares used from [llength $chosen] groups"

# Route the changed nets on Metal2 to Metal5, over the same cells and fill
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "metal125: [llength $changed_nets] nets routed again"
set reports $::env(FLOW_REPORTS)
detailed_route -output_drc $reports/revision_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
if {[file size $reports/revision_route_drc.rpt] > 0} {
    error "metal125: the router left faults, see $reports/revision_route_drc.rpt"
}

# Mend an antenna with a spare diode of the groups, never a new one
for {set round 1} {$round <= 3} {incr round} {
    tee -variable antenna_log [list check_antennas -report_file $reports/revision_antenna.rpt]
    if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
        error "metal125: no antenna count"
    }
    puts "metal125: $antenna_nets nets break an antenna rule"
    if {$antenna_nets == 0} {
        break
    }
    set report [open $reports/revision_antenna.rpt]
    set broken {}
    foreach line [split [read $report] "\n"] {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
            lappend broken $name
        }
    }
    close $report
    global_route -start_incremental
    foreach name [lsort -unique $broken] {
        set net [$block findNet $name]
        set diode [take diode "antenna on $name"]
        move_pin [$diode findITerm A] $net
        odb::dbWire_destroy [$net getWire]
        puts "metal125: [$diode getName] joins $name"
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/revision_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
if {$antenna_nets > 0} {
    error "metal125: antenna rules still broken after three rounds"
}

# Hold the spares again and check that nothing but wiring changed
foreach entry $used {
    [lindex $entry 0] setDoNotTouch 1
}
write_round $::env(STAGE_OUTPUT)
