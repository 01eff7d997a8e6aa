# Aquifer-DCF fixed 125 MHz revision: functional patch

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fix125_common.tcl]
read_input_parasitics
report_corner_slack

set block [ord::get_db_block]

# Take the fill out for the new cells, and follow the changes for the global router
remove_fillers
start_incremental_route

set fanout_limit 8
set new_cells {}
set changed_nets {}

# Find the net on a pin of the register that drives a net of the RTL's name
proc register_pin_net {output pin} {
    set net [$::block findNet $output]
    if {$net eq "NULL"} {
        error "fix125: no net $output"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni [concat $::flop_masters $::scan_master]} {
                error "fix125: $output is driven by [$inst getName], which is no register"
            }
            return [[$inst findITerm $pin] getNet]
        }
    }
    error "fix125: $output has no driver"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master getName] in [concat $::flop_masters $::scan_master $::clock_gate_masters]}
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

# Move a pin to another net, and note both nets for rerouting. Registers are held from earlier stages, so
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

# Add a cell with its pins on nets, placed at the middle of the cells that it joins; a pin given as a net
# name gets a new net. A cell and a net must not share a name, which a netlist can't hold.
proc add_cell {master name connections anchors} {
    if {[$::block findNet $name] ne "NULL"} {
        error "fix125: $name names a net already"
    }
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "fix125: could not add $name"
    }
    foreach {pin net} $connections {
        if {![string match *odb__dbNet $net]} {
            if {[$::block findInst $net] ne "NULL"} {
                error "fix125: $net names a cell already"
            }
            set net [odb::dbNet_create $::block $net]
        }
        move_pin [$inst findITerm $pin] $net
    }
    set x 0
    set y 0
    foreach anchor $anchors {
        set box [$anchor getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $anchors]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

# Drive new select pins from a net, through buffers of up to fanout_limit loads each where the net would pass
# the limit; the buffers take the pins in order of x
proc drive_pins {net iterms name} {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads + [llength $iterms] <= $::fanout_limit} {
        foreach iterm $iterms {
            move_pin $iterm $net
        }
        return
    }
    set iterms [lsort -command [list apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}] $iterms]

    # Give several buffers one more beside the driver, so that the net's own load grows by one pin alone
    if {[llength $iterms] > $::fanout_limit} {
        set root [add_cell sg13g2_buf_2 ${name}_buffer [list A $net X $name] [list [[driver_of $net] getInst]]]
        set net [[$root findITerm X] getNet]
    }
    set group 0
    for {set first 0} {$first < [llength $iterms]} {incr first $::fanout_limit} {
        set part [lrange $iterms $first [expr {$first + $::fanout_limit - 1}]]
        set buffer [add_cell sg13g2_buf_2 ${name}_buffer_$group [list A $net X ${name}_$group] [lmap iterm $part {$iterm getInst}]]
        foreach iterm $part {
            move_pin $iterm [[$buffer findITerm X] getNet]
        }
        incr group
    }
}

# Gates of the tag value's logic: the fan-in of the tag value registers up to registers and macros
set tag_cone [dict create]
set frontier {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend frontier [register_pin_net "u_window.u_expiry.write_value\[$bit\]" D]
}
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[is_register $inst] || [dict exists $tag_cone [$inst getName]]} {
        continue
    }
    dict set tag_cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
}
puts "fix125: the tag value's logic has [dict size $tag_cone] gates"

proc in_tag_cone {inst} {
    dict exists $::tag_cone [$inst getName]
}

# Piece 0's write, which the insertion queue's entries take as their mark bit, and piece 2's placing, which is
# its own register
set piece0_write [register_pin_net "u_window.g_queue\[0\].entry\[9\]" D]
set piece2_place [$block findNet u_window.place_piece2]
puts "fix125: piece 0 write on [$piece0_write getName], piece 2 select on [$piece2_place getName]"

# Feed the far-edge adder piece 0 where it took piece 2, unless piece 2 is placed: the adder's input is then
# piece 1, piece 2 or piece 0, as in the RTL
set piece_selects {}
set piece_bits {}
for {set bit 44} {$bit <= 63} {incr bit} {
    lappend piece_bits $bit
}
for {set bit 12} {$bit <= 23} {incr bit} {
    lappend piece_bits $bit
}
foreach bit $piece_bits {
    set piece2 [$block findNet "u_window.piece2\[$bit\]"]
    set piece0 [$block findNet "u_window.piece0\[$bit\]"]
    set loads {}
    foreach iterm [$piece2 getITerms] {
        if {[$iterm isInputSignal] && [in_tag_cone [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        error "fix125: piece 2 bit $bit does not reach the tag value"
    }
    set anchors [concat [list [[driver_of $piece2] getInst] [[driver_of $piece0] getInst]] [lmap iterm $loads {$iterm getInst}]]
    set mux [add_cell sg13g2_mux2_1 fix125_piece_mux_$bit [list A0 $piece0 A1 $piece2] $anchors]
    set output [odb::dbNet_create $block fix125_piece_$bit]
    move_pin [$mux findITerm X] $output
    foreach iterm $loads {
        move_pin $iterm $output
    }
    lappend piece_selects [$mux findITerm S]
}
puts "fix125: [llength $piece_bits] piece multiplexers at the far-edge adder"

# Find the select of the tag value between the shot and the placed piece: the root of the repeaters that
# carry the tag multiplexer's other input next to the shot's far edge
set shot_far [$block findNet "u_window.shot_x_far\[19\]"]
set tag_mux ""
foreach iterm [$shot_far getITerms] {
    if {[$iterm isInputSignal] && [in_tag_cone [$iterm getInst]]} {
        set tag_mux [$iterm getInst]
    }
}
if {$tag_mux eq ""} {
    error "fix125: the shot's far edge does not reach the tag value"
}
set shot_select ""
foreach iterm [$tag_mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq $shot_far} {
        continue
    }
    set net [$iterm getNet]
    while {[is_repeater [[driver_of $net] getInst]]} {
        set net [[[[driver_of $net] getInst] findITerm A] getNet]
    }
    lappend shot_select $net
}
if {[llength $shot_select] != 1} {
    error "fix125: the tag multiplexer [$tag_mux getName] has [llength $shot_select] selects"
}
set branch {}
foreach iterm [$shot_select getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]] && [in_tag_cone [$iterm getInst]]} {
        lappend branch $iterm
    }
}
if {[llength $branch] != 1} {
    error "fix125: the shot select [$shot_select getName] has [llength $branch] repeater branches into the tag value"
}
puts "fix125: shot select [$shot_select getName] from [[[driver_of $shot_select] getInst] getName], tag branch at [[[lindex $branch 0] getInst] getName]"

# Loads of the tag branch outside the tag value's logic, each with its polarity against the select
set strays {}
set frontier [list [output_net [[lindex $branch 0] getInst]] [is_inverter [[lindex $branch 0] getInst]]]
while {[llength $frontier]} {
    set frontier [lassign $frontier net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![in_tag_cone $inst]} {
            lappend strays $iterm $inverted
        } elseif {[is_repeater $inst]} {
            lappend frontier [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]
        }
    }
}

# Select the shot only when no piece is stored: the shot select, which is high when neither piece 1 nor piece
# 2 is placed, and no piece 0 write. Loads of the branch that are not the tag value's keep the old select.
set select_gate [add_cell sg13g2_nor2b_1 fix125_tag_shot_select_gate [list B_N $shot_select Y fix125_tag_shot_select] \
    [list [[driver_of $shot_select] getInst] [[lindex $branch 0] getInst]]]
set piece0_write_pins [list [$select_gate findITerm A]]
move_pin [lindex $branch 0] [[$select_gate findITerm Y] getNet]
foreach {iterm inverted} $strays {
    if {$inverted} {
        if {![info exists select_inverted]} {
            set inverter [add_cell sg13g2_inv_1 fix125_shot_select_inverter [list A $shot_select Y fix125_shot_select_inverted] \
                [list [[driver_of $shot_select] getInst] [$iterm getInst]]]
            set select_inverted [[$inverter findITerm Y] getNet]
        }
        move_pin $iterm $select_inverted
    } else {
        move_pin $iterm $shot_select
    }
    puts "fix125: [[$iterm getInst] getName] keeps the old shot select"
}

# Take the tag slot from the stored shot's slot in the piece 0 write. The multiplexers stand beside the tag
# port's registers, so that the allocated slot keeps its route and only the stored slot is new wire.
for {set bit 0} {$bit < 9} {incr bit} {
    set register [[driver_of [$block findNet "u_window.u_expiry.write_slot\[$bit\]"]] getInst]
    set slot [register_pin_net "u_window.u_expiry.write_slot\[$bit\]" D]
    set stored [$block findNet "u_window.store_slot0\[$bit\]"]
    set mux [add_cell sg13g2_mux2_1 fix125_slot_mux_$bit [list A0 $slot A1 $stored X fix125_slot_$bit] [list $register]]
    move_pin [$register findITerm D] [[$mux findITerm X] getNet]
    lappend piece0_write_pins [$mux findITerm S]
}

# Write the tag in the piece 0 write too
set register [[driver_of [$block findNet u_window.u_expiry.write_pending]] getInst]
set write [register_pin_net u_window.u_expiry.write_pending D]
set gate [add_cell sg13g2_or2_1 fix125_tag_write_gate [list A $write X fix125_tag_write] [list $register]]
move_pin [$register findITerm D] [[$gate findITerm X] getNet]
lappend piece0_write_pins [$gate findITerm B]

# Drive the new select pins within the fanout limit
drive_pins $piece2_place $piece_selects fix125_piece2_select
drive_pins $piece0_write $piece0_write_pins fix125_piece0_write
puts "fix125: added [llength $new_cells] cells"

# Sweep the gates that the edits left without a load, and those that fed only them
set frontier [lsort -unique $changed_nets]
set swept 0
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1 || [is_register [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
            lappend changed_nets [$iterm getNet]
        }
    }
    puts "fix125: swept [$inst getName]"
    odb::dbInst_destroy $inst
    set changed_nets [lsearch -exact -all -inline -not $changed_nets $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    incr swept
}
puts "fix125: swept $swept gates that lost their loads"

# Legalize the new cells in the free rows beside their places, and route the changed nets again
legalize_alone $new_cells
route_again [lsort -unique $changed_nets] patch

write_round $::env(STAGE_OUTPUT)
