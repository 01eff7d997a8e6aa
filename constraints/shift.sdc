# Aquifer-DCF scan shift mode

# Clocks
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup [expr {ceil($shift_period * 30.0) / 1000.0}] [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Scan shift holds scan_en and test_mode high, which opens the clock gates and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set port_delay [expr {ceil($shift_period * 400.0) / 1000.0}]

# Core ports, chains 0 to 6 and the core reset
set core_inputs [get_ports {in_valid in_data[*] out_ready viol_ready rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready out_valid out_data[*] viol_valid viol_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_input_delay {*}$core_clock -max $port_delay $core_inputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_output_delay {*}$core_clock -max $port_delay $core_outputs

# APB ports, chain 7 and the APB reset
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_input_delay {*}$apb_clock -max $port_delay $apb_inputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
set_output_delay {*}$apb_clock -max $port_delay $apb_outputs

# Scan controls
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max $port_delay [get_ports {scan_en test_mode}]

# The functional crossings between clk and pclk stay wired in shift, although every chain keeps to one clock.
# They keep the functional bound, and hold between the two asynchronous clocks has no meaning.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The same crossings carry no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

