set prefix $::env(REPORTS)/$::env(STAGE)
report_clock_latency -clocks [all_clocks] > ${prefix}_clock_latency.rpt
