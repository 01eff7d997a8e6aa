name,figure,value
aquifer_dcf,bench_cycles_per_kshot,2471
aquifer_dcf,bench_late_shots,42
aquifer_dcf,bench_latency_cycles,36
aquifer_dcf,cell_area_um2,2.32078e+06
aquifer_dcf,core_area_um2,4.62454e+06
aquifer_dcf,die_area_um2,4.72095e+06
aquifer_dcf,excepted_endpoints,624
aquifer_dcf,exceptions,14
aquifer_dcf,hold_slack_ns,0.082433
aquifer_dcf,max_delays_ns,8
aquifer_dcf,period_ns,8.333
aquifer_dcf,power_mw,96.793
aquifer_dcf,setup_slack_ns,0.091301
aquifer_dcf,synth_cells,97152
aquifer_dcf,timed_endpoints,94535
aquifer_dcf,wire_length_um,8.53156e+06
aquifer_dcf_compact125,bench_cycles_per_kshot,2471
aquifer_dcf_compact125,bench_late_shots,42
aquifer_dcf_compact125,bench_latency_cycles,36
aquifer_dcf_compact125,cell_area_um2,2.32892e+06
aquifer_dcf_compact125,core_area_um2,3.9041e+06
aquifer_dcf_compact125,die_area_um2,3.99275e+06
aquifer_dcf_compact125,excepted_endpoints,624
aquifer_dcf_compact125,exceptions,14
aquifer_dcf_compact125,hold_slack_ns,0.011052
aquifer_dcf_compact125,max_delays_ns,8
aquifer_dcf_compact125,period_ns,8
aquifer_dcf_compact125,power_mw,99.4819
aquifer_dcf_compact125,setup_slack_ns,0.036226
aquifer_dcf_compact125,synth_cells,97336
aquifer_dcf_compact125,timed_endpoints,94535
aquifer_dcf_compact125,wire_length_um,7.77154e+06
aquifer_dcf_eco125,bench_cycles_per_kshot,2471
aquifer_dcf_eco125,bench_late_shots,42
aquifer_dcf_eco125,bench_latency_cycles,36
aquifer_dcf_eco125,cell_area_um2,2.32359e+06
aquifer_dcf_eco125,core_area_um2,4.62454e+06
aquifer_dcf_eco125,die_area_um2,4.72095e+06
aquifer_dcf_eco125,eco_touched_percent,0.97409
aquifer_dcf_eco125,excepted_endpoints,624
aquifer_dcf_eco125,exceptions,14
aquifer_dcf_eco125,hold_slack_ns,0.08044
aquifer_dcf_eco125,max_delays_ns,8
aquifer_dcf_eco125,period_ns,8
aquifer_dcf_eco125,power_mw,100.816
aquifer_dcf_eco125,setup_slack_ns,0.05782
aquifer_dcf_eco125,synth_cells,97152
aquifer_dcf_eco125,timed_endpoints,94535
aquifer_dcf_eco125,wire_length_um,8.53913e+06
aquifer_dcf_fix125,bench_cycles_per_kshot,2467
aquifer_dcf_fix125,bench_late_shots,50
aquifer_dcf_fix125,bench_latency_cycles,36
aquifer_dcf_fix125,cell_area_um2,2.18824e+06
aquifer_dcf_fix125,core_area_um2,4.39839e+06
aquifer_dcf_fix125,die_area_um2,4.49242e+06
aquifer_dcf_fix125,eco_touched_percent,0.0473206
aquifer_dcf_fix125,excepted_endpoints,620
aquifer_dcf_fix125,exceptions,14
aquifer_dcf_fix125,hold_slack_ns,0.07609
aquifer_dcf_fix125,max_delays_ns,8
aquifer_dcf_fix125,period_ns,8
aquifer_dcf_fix125,power_mw,97.555
aquifer_dcf_fix125,setup_slack_ns,0.022865
aquifer_dcf_fix125,synth_cells,89163
aquifer_dcf_fix125,timed_endpoints,91295
aquifer_dcf_fix125,wire_length_um,7.39754e+06
aquifer_dcf_metal125,bench_cycles_per_kshot,2467
aquifer_dcf_metal125,bench_late_shots,50
aquifer_dcf_metal125,bench_latency_cycles,36
aquifer_dcf_metal125,cell_area_um2,2.20827e+06
aquifer_dcf_metal125,core_area_um2,4.39839e+06
aquifer_dcf_metal125,die_area_um2,4.49242e+06
aquifer_dcf_metal125,excepted_endpoints,620
aquifer_dcf_metal125,exceptions,14
aquifer_dcf_metal125,hold_slack_ns,0.076089
aquifer_dcf_metal125,max_delays_ns,8
aquifer_dcf_metal125,period_ns,8
aquifer_dcf_metal125,power_mw,97.5634
aquifer_dcf_metal125,setup_slack_ns,0.008456
aquifer_dcf_metal125,synth_cells,88976
aquifer_dcf_metal125,timed_endpoints,91295
aquifer_dcf_metal125,wire_length_um,7.41449e+06
aquifer_dcf_rev2_125,bench_cycles_per_kshot,2290
aquifer_dcf_rev2_125,bench_late_shots,7
aquifer_dcf_rev2_125,bench_latency_cycles,36
aquifer_dcf_rev2_125,cell_area_um2,2.19711e+06
aquifer_dcf_rev2_125,core_area_um2,3.9041e+06
aquifer_dcf_rev2_125,die_area_um2,3.99275e+06
aquifer_dcf_rev2_125,excepted_endpoints,620
aquifer_dcf_rev2_125,exceptions,14
aquifer_dcf_rev2_125,hold_slack_ns,0.063395
aquifer_dcf_rev2_125,max_delays_ns,8
aquifer_dcf_rev2_125,period_ns,8
aquifer_dcf_rev2_125,power_mw,101.932
aquifer_dcf_rev2_125,setup_slack_ns,0.193088
aquifer_dcf_rev2_125,synth_cells,90009
aquifer_dcf_rev2_125,timed_endpoints,91387
aquifer_dcf_rev2_125,wire_length_um,7.33238e+06
aquifer_dcf_spare125,bench_cycles_per_kshot,2467
aquifer_dcf_spare125,bench_late_shots,50
aquifer_dcf_spare125,bench_latency_cycles,36
aquifer_dcf_spare125,cell_area_um2,2.20827e+06
aquifer_dcf_spare125,core_area_um2,4.39839e+06
aquifer_dcf_spare125,die_area_um2,4.49242e+06
aquifer_dcf_spare125,eco_touched_percent,0
aquifer_dcf_spare125,excepted_endpoints,620
aquifer_dcf_spare125,exceptions,14
aquifer_dcf_spare125,hold_slack_ns,0.076089
aquifer_dcf_spare125,max_delays_ns,8
aquifer_dcf_spare125,period_ns,8
aquifer_dcf_spare125,power_mw,97.5597
aquifer_dcf_spare125,setup_slack_ns,0.008456
aquifer_dcf_spare125,spare_cells_percent,1.54015
aquifer_dcf_spare125,synth_cells,89163
aquifer_dcf_spare125,timed_endpoints,91295
aquifer_dcf_spare125,wire_length_um,7.40628e+06
