# clk_q to pclk, in func only, since shift and capture run every flip-flop on scan_clk
if {[llength [get_clocks -quiet {clk_q pclk}]] == 2} {
  # The ADDRESS_ERROR flags of the core ports cross into pclk through two-stage synchronisers, so the crossing is
  # bounded like the status crossings of release 1.1 to one clk_ck period and has no hold check.
  set_max_delay -ignore_clock_latency -from [get_clocks clk_q] -to [get_clocks pclk] 5.714
  set_false_path -hold -from [get_clocks clk_q] -to [get_clocks pclk]
}
