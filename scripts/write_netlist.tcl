# Netlist of a layout database

# Read the database and write its logic as Verilog
read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_OUTPUT)
puts "netlist: wrote $::env(NETLIST_OUTPUT) from $::env(NETLIST_DATABASE)"
