# Aquifer-DCF functional mode

# Clocks
if {![info exists clk_period]} {
    set clk_period 8.333
}
set pclk_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup [expr {ceil($clk_period * 30.0) / 1000.0}] [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil($pclk_period * 30.0) / 1000.0}] [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Scan controls are held off in functional mode, which keeps the scan muxes on the data path and the clock gates under control of their enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Shot input link
set shot_input_delay [expr {ceil($clk_period * 400.0) / 1000.0}]
set shot_output_delay [expr {ceil($clk_period * 450.0) / 1000.0}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_clock -max $shot_input_delay [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports in_ready]
set_output_delay {*}$core_clock -max $shot_output_delay [get_ports in_ready]

# Shot output link
set_input_delay {*}$core_clock -min 0.0 [get_ports out_ready]
set_input_delay {*}$core_clock -max $shot_input_delay [get_ports out_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_clock -max $shot_output_delay [get_ports {out_valid out_data[*]}]

# Violation stream
set violation_delay [expr {ceil($clk_period * 550.0) / 1000.0}]
set_input_delay {*}$core_clock -min 0.0 [get_ports viol_ready]
set_input_delay {*}$core_clock -max $violation_delay [get_ports viol_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports {viol_valid viol_data[*]}]
set_output_delay {*}$core_clock -max $violation_delay [get_ports {viol_valid viol_data[*]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs

# Scan ports, idle in this mode but still wired to the chain ends
set scan_core_delay [expr {ceil($clk_period * 400.0) / 1000.0}]
set scan_apb_delay [expr {ceil($pclk_period * 400.0) / 1000.0}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max $scan_core_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max $scan_core_delay [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -max $scan_apb_delay [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -max $scan_apb_delay [get_ports {scan_out[7]}]

# Both resets are asserted asynchronously and released through reset_sync, so their ports carry no input delay.
# Their paths to the synchronizers are bounded instead, and hold does not apply to an asynchronous input.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Limits and status cross between clk and pclk through four-phase request and acknowledge handshakes into
# sync_bit, and the data words are held from the request until the acknowledge. The bound keeps the skew
# between the bits of a word below one clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The two clocks are asynchronous, so a hold check between them has no meaning. The synchronizers resolve any
# sampling time.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
