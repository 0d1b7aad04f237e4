name,figure,value
barataria_dmc,bench_bursts_per_kcycle,215
barataria_dmc,bench_workload_end_ns,318563
barataria_dmc,bench_workload_start_ns,218563
barataria_dmc,cell_area_um2,727680
barataria_dmc,core_area_um2,2.86305e+06
barataria_dmc,die_area_um2,3.15409e+06
barataria_dmc,excepted_endpoints,206
barataria_dmc,exceptions,14
barataria_dmc,hold_slack_ns,0.034907
barataria_dmc,max_delays_ns,15
barataria_dmc,period_ns,5
barataria_dmc,power_mw,21.2097
barataria_dmc,setup_slack_ns,0.40866
barataria_dmc,synth_cells,20722
barataria_dmc,timed_endpoints,54245
barataria_dmc,wire_length_um,2.86536e+06
barataria_dmc_compact,bench_bursts_per_kcycle,215
barataria_dmc_compact,bench_workload_end_ns,318563
barataria_dmc_compact,bench_workload_start_ns,218563
barataria_dmc_compact,cell_area_um2,727302
barataria_dmc_compact,core_area_um2,2.56146e+06
barataria_dmc_compact,die_area_um2,2.83737e+06
barataria_dmc_compact,excepted_endpoints,206
barataria_dmc_compact,exceptions,14
barataria_dmc_compact,hold_slack_ns,0.03893
barataria_dmc_compact,max_delays_ns,15
barataria_dmc_compact,period_ns,5
barataria_dmc_compact,power_mw,21.6336
barataria_dmc_compact,setup_slack_ns,0.186262
barataria_dmc_compact,synth_cells,20722
barataria_dmc_compact,timed_endpoints,54245
barataria_dmc_compact,wire_length_um,2.89233e+06
barataria_dmc_compact_refresh,bench_bursts_per_kcycle,215
barataria_dmc_compact_refresh,bench_workload_end_ns,318563
barataria_dmc_compact_refresh,bench_workload_start_ns,218563
barataria_dmc_compact_refresh,cell_area_um2,727302
barataria_dmc_compact_refresh,core_area_um2,2.56146e+06
barataria_dmc_compact_refresh,die_area_um2,2.83737e+06
barataria_dmc_compact_refresh,excepted_endpoints,206
barataria_dmc_compact_refresh,exceptions,14
barataria_dmc_compact_refresh,hold_slack_ns,0.038987
barataria_dmc_compact_refresh,max_delays_ns,15
barataria_dmc_compact_refresh,period_ns,5
barataria_dmc_compact_refresh,power_mw,21.6367
barataria_dmc_compact_refresh,setup_slack_ns,0.186263
barataria_dmc_compact_refresh,synth_cells,20774
barataria_dmc_compact_refresh,timed_endpoints,54245
barataria_dmc_compact_refresh,wire_length_um,2.90453e+06
barataria_dmc_eco,bench_bursts_per_kcycle,215
barataria_dmc_eco,bench_workload_end_ns,334803
barataria_dmc_eco,bench_workload_start_ns,220523
barataria_dmc_eco,cell_area_um2,766506
barataria_dmc_eco,core_area_um2,2.86305e+06
barataria_dmc_eco,die_area_um2,3.15409e+06
barataria_dmc_eco,excepted_endpoints,210
barataria_dmc_eco,exceptions,14
barataria_dmc_eco,hold_slack_ns,0.052446
barataria_dmc_eco,max_delays_ns,15.714
barataria_dmc_eco,period_ns,5.714
barataria_dmc_eco,power_mw,30.3614
barataria_dmc_eco,setup_slack_ns,0.817854
barataria_dmc_eco,synth_cells,24740
barataria_dmc_eco,timed_endpoints,54014
barataria_dmc_eco,wire_length_um,3.01773e+06
barataria_dmc_refresh,bench_bursts_per_kcycle,215
barataria_dmc_refresh,bench_workload_end_ns,318563
barataria_dmc_refresh,bench_workload_start_ns,218563
barataria_dmc_refresh,cell_area_um2,727680
barataria_dmc_refresh,core_area_um2,2.86305e+06
barataria_dmc_refresh,die_area_um2,3.15409e+06
barataria_dmc_refresh,excepted_endpoints,206
barataria_dmc_refresh,exceptions,14
barataria_dmc_refresh,hold_slack_ns,0.037312
barataria_dmc_refresh,max_delays_ns,15
barataria_dmc_refresh,period_ns,5
barataria_dmc_refresh,power_mw,21.2113
barataria_dmc_refresh,setup_slack_ns,0.40866
barataria_dmc_refresh,synth_cells,20774
barataria_dmc_refresh,timed_endpoints,54245
barataria_dmc_refresh,wire_length_um,2.87412e+06
