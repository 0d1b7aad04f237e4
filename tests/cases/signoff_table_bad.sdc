# bad constraints for the sign-off table, maximum delays on a register path and on a port path that the layout
# cannot meet, written without a reason

set_max_delay 1.0 -from [get_clocks clk_h] -to [get_clocks clk_ck]
set_max_delay 1.0 -from [get_clocks clk_q] -to [get_ports scan_out*]
