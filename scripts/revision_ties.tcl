# REVISION bits from tie cells

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. eco metal125_settings.tcl]
# Take a later stepping's values where its settings name them
if {[info exists ::env(REVISION_SETTINGS)]} {
    source $::env(REVISION_SETTINGS)
}

# Read the synthesized netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $cell_liberty
read_verilog $::env(REVISION_NETLIST_IN)
link_design $::env(TOP)
set block [ord::get_db_block]
set database [ord::get_db]
puts "revision: read $::env(REVISION_NETLIST_IN), [llength [$block getInsts]] instances"

# Stop on a netlist that has been through this step
foreach inst [$block getInsts] {
    if {[string match revision_* [$inst getName]]} {
        error "revision: [$inst getName] is already in the netlist"
    }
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
        error "revision: [llength $found] registers match $name"
    }
    return [lindex $found 0]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "revision: no connected port $name"
    }
    return [$bterm getNet]
}

# Add a cell with inputs on the given nets and its output on a new net
proc gate {master_name name inputs output_pin output} {
    set master [$::database findMaster $master_name]
    if {$master eq "NULL"} {
        error "revision: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block $output]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "revision: could not add $name or $output"
    }
    foreach {pin net_in} $inputs {
        [$inst findITerm $pin] connect $net_in
    }
    [$inst findITerm $output_pin] connect $net
    return $net
}

# Find the registers and ports
set read_registers [dict create]
foreach bit [lsort -integer [dict keys $revision_bits]] {
    set register [register "u_registers.read_data\[$bit\]"]
    if {[$register findITerm D] eq "NULL" || [[$register findITerm D] getNet] eq "NULL"} {
        error "revision: [$register getName] has no connected D pin"
    }
    dict set read_registers $bit $register
}
set ready [[[register u_registers.slave_ready] findITerm Q] getNet]
if {$ready eq "NULL"} {
    error "revision: u_registers.slave_ready has no output net"
}
set address [dict create]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    dict set address $bit [port_net "apb_paddr\[$bit\]"]
}
set enable [port_net apb_penable]
set select_port [port_net apb_psel]
set write [port_net apb_pwrite]
puts "revision: registers and ports found"

# Decode a read of word 9 in a capture cycle: address bits 2 and 5 high, the other word bits low, a read,
# psel, and no access phase of a ready slave
set low_34 [gate sg13g2_nor2_1 revision_address_low_34_gate [list A [dict get $address 3] B [dict get $address 4]] Y \
    revision_address_low_34]
set low_67 [gate sg13g2_nor2_1 revision_address_low_67_gate [list A [dict get $address 6] B [dict get $address 7]] Y \
    revision_address_low_67]
set low_89 [gate sg13g2_nor2_1 revision_address_low_89_gate [list A [dict get $address 8] B [dict get $address 9]] Y \
    revision_address_low_89]
set low_1011 [gate sg13g2_nor2_1 revision_address_low_1011_gate [list A [dict get $address 10] B [dict get $address 11]] Y \
    revision_address_low_1011]
set high_n [gate sg13g2_nand2_1 revision_address_high_n_gate [list A [dict get $address 2] B [dict get $address 5]] Y \
    revision_address_high_n]
set low_n [gate sg13g2_nand2_1 revision_address_low_lower_n_gate [list A $low_34 B $low_67] Y revision_address_low_lower_n]
set upper_n [gate sg13g2_nand2_1 revision_address_low_upper_n_gate [list A $low_89 B $low_1011] Y revision_address_low_upper_n]
set access_n [gate sg13g2_nand2_1 revision_access_n_gate [list A $enable B $ready] Y revision_access_n]
set capture_n [gate sg13g2_nand2_1 revision_capture_n_gate [list A $select_port B $access_n] Y revision_capture_n]
set word_low [gate sg13g2_nor2_1 revision_word_low_gate [list A $low_n B $upper_n] Y revision_word_low]
set read_high [gate sg13g2_nor2_1 revision_read_high_gate [list A $high_n B $write] Y revision_read_high]
set select_n [gate sg13g2_nand2_1 revision_select_n_gate [list A $word_low B $read_high] Y revision_select_n]
set select [gate sg13g2_nor2_1 revision_select_gate [list A $select_n B $capture_n] Y revision_select]
puts "revision: select decoded by 13 gates on revision_select"

# Give each bit its own tie cell and a multiplexer into its register. The old input already holds the
# folded value, so a read of word 9 gives the tie cell's value, and a metal change of that cell sets the bit.
dict for {bit register} $read_registers {
    set value [dict get $revision_bits $bit]
    if {$value} {
        set kind sg13g2_tiehi
        set output L_HI
    } else {
        set kind sg13g2_tielo
        set output L_LO
    }
    set tie [gate $kind revision_bit${bit}_tie {} $output revision_bit${bit}_value]
    set data_pin [$register findITerm D]
    set old [$data_pin getNet]
    $data_pin disconnect
    set bit_net [gate sg13g2_mux2_1 revision_bit${bit}_mux [list S $select A0 $old A1 $tie] X revision_bit$bit]
    $data_pin connect $bit_net
    puts "revision: bit $bit = $value from revision_bit${bit}_tie ($kind) through revision_bit${bit}_mux into\
        [$register getName], old input [$old getName]"
}

# Write the netlist
write_verilog $::env(REVISION_NETLIST_OUT)
puts "revision: wrote $::env(REVISION_NETLIST_OUT), [llength [$block getInsts]] instances"
