# bad constraints for the sign-off table: a maximum delay on a register path written without a reason, and an output
# budget against clk_ck on clk_q outputs, both of which the layout cannot meet

set_max_delay 1.0 -from [get_clocks clk_h] -to [get_clocks clk_ck]
set_output_delay -clock clk_ck -max 4.0 -add_delay [get_ports core0_rd_data*]
