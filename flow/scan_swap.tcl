# Aquifer-DCF scan flop swap

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set scan_cell [[ord::get_db] findMaster $scan_master]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    error "$scan_enable_port has no net"
}

# Swap every flop for the scan flop, keeping its name and nets
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $flop_masters} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            if {[$scan_cell findMTerm $pin] eq "NULL"} {
                error "$name uses $pin, which $scan_master lacks"
            }
            dict set nets $pin [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_cell $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net

    # Loop each flop on itself until the chains are stitched after placement
    set output [[$scan_inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        [$scan_inst findITerm Q] connect $output
    }
    [$scan_inst findITerm SCD] connect $output
    incr swapped
}
puts "scan: $swapped flops swapped for $scan_master"

# Check that no flop of another kind is left
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $scan_master} continue
    if {[$master isSequential] && [$master getName] ni $clock_gate_masters} {
        error "[$inst getName] is a [$master getName], which is no scan flop"
    }
}

# Save
write_db $::env(STAGE_OUTPUT)
