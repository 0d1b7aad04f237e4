name,figure,value
barataria_dmc,bench_bursts_per_kcycle,215
barataria_dmc,bench_workload_end_ns,318563
barataria_dmc,bench_workload_start_ns,218563
barataria_dmc,cell_area_um2,726578
barataria_dmc,core_area_um2,2.86305e+06
barataria_dmc,die_area_um2,3.15409e+06
barataria_dmc,excepted_endpoints,206
barataria_dmc,exceptions,14
barataria_dmc,hold_slack_ns,0.050529
barataria_dmc,max_delays_ns,15
barataria_dmc,period_ns,5
barataria_dmc,power_mw,21.5454
barataria_dmc,setup_slack_ns,0.066878
barataria_dmc,synth_cells,20824
barataria_dmc,timed_endpoints,54252
barataria_dmc,wire_length_um,2.88541e+06
barataria_dmc_deep,bench_bursts_per_kcycle,215
barataria_dmc_deep,bench_workload_end_ns,318563
barataria_dmc_deep,bench_workload_start_ns,218563
barataria_dmc_deep,cell_area_um2,737759
barataria_dmc_deep,core_area_um2,2.86305e+06
barataria_dmc_deep,die_area_um2,3.15409e+06
barataria_dmc_deep,excepted_endpoints,206
barataria_dmc_deep,exceptions,14
barataria_dmc_deep,hold_slack_ns,0.047154
barataria_dmc_deep,max_delays_ns,15
barataria_dmc_deep,period_ns,5
barataria_dmc_deep,power_mw,22.0704
barataria_dmc_deep,setup_slack_ns,0.022877
barataria_dmc_deep,synth_cells,21018
barataria_dmc_deep,timed_endpoints,54791
barataria_dmc_deep,wire_length_um,2.98939e+06
