# Planted fault of the stage checks: a constraint on a port that the design does not have
$a\
set_input_delay 1.0 -clock clk [get_ports in_parity]
