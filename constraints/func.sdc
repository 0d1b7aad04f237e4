source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_period.tcl]

# mode: every flip-flop on its functional clock, scan muxes and clock gate test enables off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# clk_ck family
create_clock -name clk_ck -period $clk_ck_period [get_ports clk_ck]

proc divider_gate_output {name} {
  set gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *clocks*$name*]
  if {[llength $gate] != 1} {
    error "expected one divider clock gate named $name, found [llength $gate]"
  }
  return [get_pins -of_objects $gate -filter "direction == output"]
}

# the gates pass whole high phases of clk_ck, so each divided clock is high for half a clk_ck period and rises on
# every second (clk_h) or fourth (clk_q) rising edge of clk_ck
create_generated_clock -name clk_h -source [get_ports clk_ck] -edges {1 2 5} [divider_gate_output u_gate_h]
create_generated_clock -name clk_q -source [get_ports clk_ck] -edges {1 2 9} [divider_gate_output u_gate_q]

set_clock_uncertainty -hold 0.05 [get_clocks {clk_ck clk_h clk_q}]
set_clock_uncertainty -setup 0.172 [get_clocks clk_ck]
set_clock_uncertainty -setup 0.343 [get_clocks clk_h]
set_clock_uncertainty -setup 0.686 [get_clocks clk_q]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]

# pclk is asynchronous to clk_ck. Configuration words cross from a holding register that stays stable until the
# acknowledge returns through a synchroniser, and status bits of clk_ck and clk_q (ADDRESS_ERROR) cross through
# synchronisers, so each crossing is bounded to one clk_ck period and has no hold check
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_ck] $clk_ck_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_ck]
set_max_delay -ignore_clock_latency -from [get_clocks clk_ck] -to [get_clocks pclk] $clk_ck_period
set_false_path -hold -from [get_clocks clk_ck] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks clk_q] -to [get_clocks pclk] $clk_ck_period
set_false_path -hold -from [get_clocks clk_q] -to [get_clocks pclk]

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

# DFI, south edge
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}[at_mean_arrival clk_ck] -max 2.0 $dfi_inputs
set_input_delay {*}[at_mean_arrival clk_ck] -min 0.0 $dfi_inputs
set_output_delay {*}[at_mean_arrival clk_ck] -max 2.3 $dfi_outputs
set_output_delay {*}[at_mean_arrival clk_ck] -min 0.0 $dfi_outputs

# reset and fabric phase, from the SoC's clk_ck logic
set_input_delay {*}[at_mean_arrival clk_ck] -max 2.0 [get_ports {rst_n fabric_phase}]
set_input_delay {*}[at_mean_arrival clk_ck] -min 0.0 [get_ports {rst_n fabric_phase}]

# core ports, north edge, against clk_q at the fabric's phase
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay {*}[at_mean_arrival clk_q] -max 11.4 $core_inputs
set_input_delay {*}[at_mean_arrival clk_q] -min 0.0 $core_inputs
set_output_delay {*}[at_mean_arrival clk_q] -max 11.4 $core_outputs
set_output_delay {*}[at_mean_arrival clk_q] -min 0.0 $core_outputs

# APB, west edge
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}[at_mean_arrival pclk] -max 10.0 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 10.0 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_outputs

# presetn asserts asynchronously at the APB reset synchroniser and is released by it, so it is bounded to half a
# pclk period and has no hold check
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10.0
set_false_path -hold -from [get_ports presetn]

# scan ports, east edge
# The tester uses them only in shift, and scan_en holds every scan mux on its functional input here. Each port
# keeps the rst_n budget against the clock of the flip-flop at its end of the chain, so that every endpoint stays
# timed and no idle chain end sets a crossing bound. Chains are stitched by location after the first placement, so
# that flip-flop is traced in the netlist. Before the stitch the scan inputs drive nothing, and every port is timed
# against clk_ck.
proc scan_ports_by_clock {direction} {
  set ports [get_ports -filter "direction == $direction" {scan_in* scan_out*}]
  set inputs [get_nets -quiet scan_in*]
  if {![llength $inputs] || ![llength [get_pins -quiet -of_objects $inputs]]} {
    return [dict create clk_ck [lmap port $ports { get_full_name $port }]]
  }

  set ends [dict create]
  foreach port $ports {
    if {$direction eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    dict set ends [get_full_name $port] [lmap cell $cells { get_full_name $cell }]
  }

  # clk_ck reaches the registers of clk_h and clk_q too, so the divided clocks are looked up first
  set wanted [concat {*}[dict values $ends]]
  set clock_of [dict create]
  foreach clock {clk_h clk_q pclk clk_ck} {
    foreach cell [all_registers -clock $clock -cells] {
      set name [get_full_name $cell]
      if {$name in $wanted && ![dict exists $clock_of $name]} {
        dict set clock_of $name $clock
      }
    }
  }

  set by_clock [dict create]
  dict for {port cells} $ends {
    set clocks [lsort -unique [lmap cell $cells {
      expr {[dict exists $clock_of $cell] ? [dict get $clock_of $cell] : [continue]}
    }]]
    if {[llength $clocks] != 1} {
      error "scan port $port reaches flip-flops of [llength $clocks] clocks ($clocks), not one"
    }
    dict lappend by_clock $clocks $port
  }
  return $by_clock
}

dict for {scan_clock scan_names} [scan_ports_by_clock input] {
  set scan_reference [at_mean_arrival $scan_clock]
  set_input_delay {*}$scan_reference -max 2.0 [get_ports $scan_names]
  set_input_delay {*}$scan_reference -min 0.0 [get_ports $scan_names]
}
dict for {scan_clock scan_names} [scan_ports_by_clock output] {
  set scan_reference [at_mean_arrival $scan_clock]
  set_output_delay {*}$scan_reference -max 2.0 [get_ports $scan_names]
  set_output_delay {*}$scan_reference -min 0.0 [get_ports $scan_names]
}
