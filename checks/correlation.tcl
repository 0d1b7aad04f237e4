source checks/timing_setup.tcl

proc worst_row {check} {
  with_output_to_variable text { report_check_types $check -digits 5 }
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-\d.e]+)\s+([-\d.e]+)\s+([-\d.e]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value]} {
      return [list $pin $value $limit]
    }
  }
  error "no worst pin in the $check report"
}

set table [open $::env(OUTPUT) w]
puts $table [join [list parasitics $parasitics] \t]
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $table [join [list $check [format %.6f [get_property $path slack]] $start $end] \t]
}

# capacitance in fF and slew in ns, as the timer reports them in the library's units
lassign [worst_row -max_capacitance] pin value limit
puts $table [join [list capacitance $pin $value $limit] \t]
lassign [worst_row -max_slew] pin value limit
puts $table [join [list slew $pin $value $limit] \t]
close $table

