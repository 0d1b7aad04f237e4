source [file join [file dirname [info script]] ../../constraints/clock_period.tcl]

# mode: scan_clk on every flip-flop, scan muxes passing functional data
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# block clock at its port, and the tester's registers as a virtual clock at the block's mean arrival
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
create_clock -name top_scan_clk -period 40.0
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 1.2 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition $data_transition_limit [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# every port at the scan budget
set_input_delay -clock top_scan_clk -max 20.0 [all_inputs -no_clocks]
set_input_delay -clock top_scan_clk -min 0.0 [all_inputs -no_clocks]
set_output_delay -clock top_scan_clk -max 20.0 [all_outputs]
set_output_delay -clock top_scan_clk -min 0.0 [all_outputs]
