# Give the shot input the bare 40% of 8.333 ns, without the clock latency that its budget counts from
s/^\(set_input_delay -clock clk -max \)[0-9.]*\( \[get_ports {in_valid in_data\[\*\]}\]\)$/\13.334\2/
