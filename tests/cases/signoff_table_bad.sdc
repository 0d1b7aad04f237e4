# deliberately bad constraints for checks/signoff_table.py: a maximum delay from clk_h to clk_ck that the paths
# cannot meet, written without a reason

set_max_delay 1.0 -from [get_clocks clk_h] -to [get_clocks clk_ck]
