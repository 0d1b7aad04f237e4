set ::clock_tree_built 1
source flow/setup.tcl

set reports $::env(REPORTS)
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]
if {[info exists ::env(CORNER)] && $::env(CORNER) eq "fast"} {
  set hold_margin $hold_margin_fast
}

# parasitics of the routed layout: sign-off's SPEF of this corner where ECO_SPEF_DIR names its folder, else extraction
proc load_parasitics {} {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne "" && !$::rerouted} {
    read_spef $::env(ECO_SPEF_DIR)/$::corner.spef
  } else {
    extract_for_timing $::env(BUILD)/parasitics/$::env(STAGE).spef $::corner
  }
  constrain_on_parasitics
}

# value over limit at the pin with the least slack to its limit
proc limit_share {check} {
  with_output_to_variable text { report_check_types $check -digits 5 }
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+([\d.e-]+)\s+([\d.e-]+)\s+[-\d.e]+\s+\((MET|VIOLATED)\)} $line -> limit value]} {
      return [format %.3f [expr {$value / $limit}]]
    }
  }
  error "no worst pin in the $check report"
}

# cells that drive a pin whose slew reads above the value, in ns
proc slew_drivers {value} {
  set_max_transition $value [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  constrain_on_parasitics
  set cells {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $text] {
    if {[string first / $name] < 0} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "slew report: no pin $name"
    }
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return [lsort -unique $cells]
}

# slacks in ns, as the margins are given
proc misses {} {
  dict create setup [expr {[sta::worst_slack_cmd max] * 1e9}] hold [expr {[sta::worst_slack_cmd min] * 1e9}] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    slew_share [limit_share -max_slew] capacitance_share [limit_share -max_capacitance]
}

set rerouted 0
load_parasitics
set stage $::env(STAGE)
set ::env(STAGE) ${stage}_before
source flow/report_timing.tcl
set before [misses]
puts "before the ECO: $before"

# one round of incremental repair, only where something misses. Rounds of the other modes and corners repair hold
# and electrical limits but not setup, because setup repair also trades slack for area and in shift it undid func
# hold buffers.
set hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]
set missed [expr {[dict get $before hold] < $eco_hold_floor ||
  [dict get $before slew_share] > 1.0 - $eco_slew_margin / 100.0 ||
  [dict get $before capacitance_share] > 1.0 - $eco_cap_margin / 100.0}]
if {!$hold_only && [dict get $before setup] < $eco_setup_margin} {
  set missed 1
}
if {$missed} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin {*}$repair_design_options
  if {!$hold_only} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  set guarded {}
  if {$hold_only} {
    set guarded [slew_drivers [dict get $eco_hold_size_guard [lindex [split $corner _] 0]]]
    puts "drivers that keep their size: [llength $guarded]"
    if {[llength $guarded]} {
      set_dont_touch $guarded
    }
  }
  set cells_before [llength [get_cells *]]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  if {[llength $guarded]} {
    unset_dont_touch $guarded
  }
  puts "hold buffers added: [expr {[llength [get_cells *]] - $cells_before}]"
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental
  set rerouted 1
  detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $reports/${stage}_drc.rpt

  # rerouted nets can break antenna rules again, as a net into an SRAM address pin did
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement -max_displacement $max_displacement
  detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $reports/${stage}_drc.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose -report_file_name $reports/${stage}_placement.rpt
  load_parasitics
} else {
  puts "nothing misses, the routed layout is kept as it is"
}

set ::env(STAGE) $stage
source flow/report_timing.tcl
source flow/report_clocks.tcl
puts "after the ECO: [misses]"

write_db $::env(OUTPUT_DB)
