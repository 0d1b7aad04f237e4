# deliberately bad constraints for checks/flow_check.tcl: a port that does not exist and an output left untimed
set_input_delay 1.0 -clock clk_ck [get_ports dfi_no_such_port]
unset_output_delay -clock clk_ck [get_ports {dfi_address[0]}]
