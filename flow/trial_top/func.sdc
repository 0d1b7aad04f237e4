source [file join [file dirname [info script]] ../../constraints/clock_period.tcl]

# mode: functional clocks, scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# block clocks at its ports
create_clock -name clk_ck -period $clk_ck_period [get_ports clk_ck]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [get_clocks {clk_ck pclk}]

# The top's own registers are virtual clocks. The timing session gives each the block's mean arrival of the same
# clock as source latency, as the block's budgets count from that arrival.
create_clock -name top_clk_ck -period $clk_ck_period
create_clock -name top_clk_h -period [expr {2 * $clk_ck_period}] -waveform [list 0 [expr {$clk_ck_period / 2}]]
create_clock -name top_clk_q -period [expr {4 * $clk_ck_period}] -waveform [list 0 [expr {$clk_ck_period / 2}]]
create_clock -name top_pclk -period 20.0

set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.172 [get_clocks {clk_ck top_clk_ck}]
set_clock_uncertainty -setup 0.343 [get_clocks top_clk_h]
set_clock_uncertainty -setup 0.686 [get_clocks top_clk_q]
set_clock_uncertainty -setup 0.6 [get_clocks {pclk top_pclk}]

# The block's view ties its clk_q registers to the clk_ck pin, so a transfer with the fabric's clk_q spans four
# clk_ck periods for setup and none for hold, with the clk_q uncertainty.
set_multicycle_path -setup -end 4 -from [get_clocks top_clk_q] -to [get_clocks clk_ck]
set_multicycle_path -hold -end 3 -from [get_clocks top_clk_q] -to [get_clocks clk_ck]
set_multicycle_path -setup -start 4 -from [get_clocks clk_ck] -to [get_clocks top_clk_q]
set_multicycle_path -hold -start 3 -from [get_clocks clk_ck] -to [get_clocks top_clk_q]
set_clock_uncertainty -setup 0.686 -from [get_clocks top_clk_q] -to [get_clocks clk_ck]

# clk_h registers likewise, over two clk_ck periods
set_multicycle_path -setup -end 2 -from [get_clocks top_clk_h] -to [get_clocks clk_ck]
set_multicycle_path -hold -end 1 -from [get_clocks top_clk_h] -to [get_clocks clk_ck]
set_multicycle_path -setup -start 2 -from [get_clocks clk_ck] -to [get_clocks top_clk_h]
set_multicycle_path -hold -start 1 -from [get_clocks clk_ck] -to [get_clocks top_clk_h]
set_clock_uncertainty -setup 0.343 -from [get_clocks top_clk_h] -to [get_clocks clk_ck]

# pclk and clk_ck crossings, bounded as inside the block
set_max_delay -ignore_clock_latency -from [get_clocks {pclk top_pclk}] -to [get_clocks {clk_ck top_clk_ck}] $clk_ck_period
set_false_path -hold -from [get_clocks {pclk top_pclk}] -to [get_clocks {clk_ck top_clk_ck}]
set_max_delay -ignore_clock_latency -from [get_clocks {clk_ck top_clk_ck}] -to [get_clocks {pclk top_pclk}] $clk_ck_period
set_false_path -hold -from [get_clocks {clk_ck top_clk_ck}] -to [get_clocks {pclk top_pclk}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition $data_transition_limit [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay -clock top_clk_ck -max 2.0 $dfi_inputs
set_input_delay -clock top_clk_ck -min 0.0 $dfi_inputs
set_output_delay -clock top_clk_ck -max 2.3 $dfi_outputs
set_output_delay -clock top_clk_ck -min 0.0 $dfi_outputs

set_input_delay -clock top_clk_ck -max 2.0 [get_ports {rst_n fabric_phase}]
set_input_delay -clock top_clk_ck -min 0.0 [get_ports {rst_n fabric_phase}]

# scan ports
# The block times each scan port against the clock of its chain end, which the trial's first steps list, so the
# top times it against its own register of that clock, at the same budget.
set scan_clock_file [open [file join $::env(TRIAL) scan_clocks.tsv]]
gets $scan_clock_file
while {[gets $scan_clock_file line] >= 0} {
  lassign [split $line \t] name clock
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock top_$clock -max 2.0 $port
    set_input_delay -clock top_$clock -min 0.0 $port
  } else {
    set_output_delay -clock top_$clock -max 2.0 $port
    set_output_delay -clock top_$clock -min 0.0 $port
  }
}
close $scan_clock_file

set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay -clock top_clk_q -max 11.4 $core_inputs
set_input_delay -clock top_clk_q -min 0.0 $core_inputs
set_output_delay -clock top_clk_q -max 11.4 $core_outputs
set_output_delay -clock top_clk_q -min 0.0 $core_outputs

set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay -clock top_pclk -max 10.0 $apb_inputs
set_input_delay -clock top_pclk -min 0.0 $apb_inputs
set_output_delay -clock top_pclk -max 10.0 $apb_outputs
set_output_delay -clock top_pclk -min 0.0 $apb_outputs

set_max_delay -ignore_clock_latency -from [get_ports presetn] 10.0
set_false_path -hold -from [get_ports presetn]
