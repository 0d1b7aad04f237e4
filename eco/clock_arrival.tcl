# clock arrival of the spare flip-flops that the ECO put to use, against the other sinks of the same clock net
set ::clock_tree_built 1
source flow/setup.tcl

set_thread_count $::env(THREADS)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  extract_for_timing $::env(BUILD)/parasitics/clock_arrival_$corner.spef $corner
}
constrain_on_parasitics

proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  list $clock $late
}

set out [open $::env(OUTPUT) w]
puts $out [join {flop clock net arrival_ns slew_ns neighbours neighbour_min_ns neighbour_max_ns} \t]
set count 0
foreach pin [get_pins spare_*/CLK] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver] || [string match sg13g2_tie* [get_property [get_property $driver instance] ref_name]]} {
    continue
  }
  lassign [arrival $pin] clock late
  set slew [get_property $pin slew_max]

  # neighbours: the other sinks of the net, or of the net that feeds a spare buffer in front of it
  set neighbour_net $net
  set driver_cell [get_property $driver instance]
  if {[string match spare_* [get_full_name $driver_cell]]} {
    set neighbour_net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
  }
  set times {}
  foreach sink [get_pins -of_objects $neighbour_net -filter "direction == input"] {
    set cell [get_property $sink instance]
    if {[string match spare_* [get_full_name $cell]] || [string match *buf* [get_property $cell ref_name]]} continue
    lappend times [lindex [arrival $sink] 1]
  }
  if {![llength $times]} {
    error "no other sink on [get_full_name $neighbour_net] beside [get_full_name $pin]"
  }
  puts $out [join [list [get_full_name [get_property $pin instance]] $clock [get_full_name $net] [format %.3f $late] \
    [format %.3f $slew] [llength $times] [format %.3f [tcl::mathfunc::min {*}$times]] \
    [format %.3f [tcl::mathfunc::max {*}$times]]] \t]
  incr count
}
close $out
if {$count == 0} {
  error "no spare flip-flop on a clock"
}
puts "clock arrival of $count used spare flip-flops written to $::env(OUTPUT)"
