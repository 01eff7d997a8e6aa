# REVISION fault: bit 2's multiplexer removed, its old input straight into the register
# Fails with: bit 2: D of .* not from a multiplexer

# Read the layout
source $::env(FLOW_SETTINGS)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]

# Find the register and the multiplexer
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.read_data\[2\](\$.*)?$} [string map [list "\\" ""] [$inst getName]]]} {
        lappend registers $inst
    }
}
set mux [$block findInst revision_bit2_mux]
if {[llength $registers] != 1 || $mux eq "NULL"} {
    error "revision_bit_folded: [llength $registers] registers, multiplexer $mux"
}

# Move the register's input to the multiplexer's old input, and remove the multiplexer
set data [[lindex $registers 0] findITerm D]
set old [[$mux findITerm A0] getNet]
$data disconnect
$data connect $old
odb::dbInst_destroy $mux
puts "revision_bit_folded: [[lindex $registers 0] getName] D on [$old getName], revision_bit2_mux removed"
write_def $::env(FAULT_OUTPUT)
