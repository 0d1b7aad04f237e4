source checks/timing_setup.tcl

set mode $::env(MODE)
set corner_name [string map {sg13g2_stdcell_ {}} $cell_view]
puts "data transition: [file tail $::env(INPUT_DB)], mode $mode, corner $corner_name, parasitics $parasitics"
if {$parasitics_source eq "estimated"} {
  puts "FAIL parasitics: the figure needs the routed layout's extracted wires"
  exit 1
}

# data pins are those that carry no clock
set worst_slew -1.0
set worst_pin ""
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin clocks] ne ""} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} continue
  incr pins
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $pin
  }
}
if {$pins == 0} {
  puts "FAIL pins: no data pin has a slew"
  exit 1
}

set driver [get_pins -of_objects [get_nets -of_objects $worst_pin] -filter "direction == output"]
set driver_cell [expr {$driver eq "" ? "port" : [get_property [$driver instance] ref_name]}]
set output [open $::env(OUTPUT) w]
puts $output [join {mode corner data_pins worst_pin slew_ns driver driver_cell} \t]
puts $output [join [list $mode $corner_name $pins [get_full_name $worst_pin] [format %.3f $worst_slew] \
  [expr {$driver eq "" ? "-" : [get_full_name $driver]}] $driver_cell] \t]
close $output
puts "data transition ($mode $corner): worst [get_full_name $worst_pin] [format %.3f $worst_slew] ns of $pins pins"
