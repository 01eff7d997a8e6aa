name,figure,value
aquifer_dcf,bench_cycles_per_kshot,2467
aquifer_dcf,bench_late_shots,50
aquifer_dcf,bench_latency_cycles,36
aquifer_dcf,cell_area_um2,2.18697e+06
aquifer_dcf,core_area_um2,4.39839e+06
aquifer_dcf,die_area_um2,4.49242e+06
aquifer_dcf,excepted_endpoints,620
aquifer_dcf,exceptions,14
aquifer_dcf,hold_slack_ns,0.076029
aquifer_dcf,max_delays_ns,8
aquifer_dcf,period_ns,8.333
aquifer_dcf,power_mw,93.7045
aquifer_dcf,setup_slack_ns,0.192673
aquifer_dcf,synth_cells,89044
aquifer_dcf,timed_endpoints,91295
aquifer_dcf,wire_length_um,7.38522e+06
