source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_period.tcl]

# mode: scan_clk on every flip-flop through the root muxes, clock gates held open, resets held inactive, scan
# muxes passing functional data
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# data transition
# A fifth of the clk_ck period holds every data net well under the library's own limits, in every mode, since the
# nets are the same.
set_max_transition $data_transition_limit [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# every port, which the tester drives and observes at the scan ports' budget
set_input_delay {*}[at_mean_arrival scan_clk] -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}[at_mean_arrival scan_clk] -max 20.0 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [all_outputs]
