source checks/timing_setup.tcl

set related {clk_ck clk_h clk_q}
set table [open $::env(OUTPUT) w]
puts $table [join [list parasitics $parasitics] \t]

foreach from $related {
  foreach to $related {
    if {$from eq $to} continue
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        puts $table [join [list $from $to $check none] \t]
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $table [join [list $from $to $check [format %.3f $slack] $start $end] \t]
      puts [format "%-6s %-6s to %-6s %8.3f  %s to %s" $check $from $to $slack $start $end]
    }
  }
}
close $table
