name,figure,value
barataria_dmc,bench_bursts_per_kcycle,215
barataria_dmc,bench_workload_end_ns,318563
barataria_dmc,bench_workload_start_ns,218563
barataria_dmc,cell_area_um2,726723
barataria_dmc,core_area_um2,2.86305e+06
barataria_dmc,die_area_um2,3.15409e+06
barataria_dmc,excepted_endpoints,206
barataria_dmc,exceptions,14
barataria_dmc,hold_slack_ns,0.029025
barataria_dmc,max_delays_ns,15
barataria_dmc,period_ns,5
barataria_dmc,power_mw,21.4538
barataria_dmc,setup_slack_ns,0.301394
barataria_dmc,synth_cells,20759
barataria_dmc,timed_endpoints,54258
barataria_dmc,wire_length_um,2.88322e+06
barataria_dmc_deep,bench_bursts_per_kcycle,215
barataria_dmc_deep,bench_workload_end_ns,318563
barataria_dmc_deep,bench_workload_start_ns,218563
barataria_dmc_deep,cell_area_um2,736443
barataria_dmc_deep,core_area_um2,2.86305e+06
barataria_dmc_deep,die_area_um2,3.15409e+06
barataria_dmc_deep,excepted_endpoints,206
barataria_dmc_deep,exceptions,14
barataria_dmc_deep,hold_slack_ns,0.045912
barataria_dmc_deep,max_delays_ns,15
barataria_dmc_deep,period_ns,5
barataria_dmc_deep,power_mw,21.9737
barataria_dmc_deep,setup_slack_ns,0.084632
barataria_dmc_deep,synth_cells,21034
barataria_dmc_deep,timed_endpoints,54797
barataria_dmc_deep,wire_length_um,2.96219e+06
