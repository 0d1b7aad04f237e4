source checks/timing_setup.tcl

set mode $::env(MODE)
set corner_name [string map {sg13g2_stdcell_ {}} $cell_view]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# count, mean, minimum and maximum in ns
proc summary {values} {
  list [llength $values] {*}[lmap value [list [mean $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]] { format %.3f $value }]
}

puts "clock arrival: [file tail $::env(INPUT_DB)], mode $mode, corner $corner_name, parasitics $parasitics"
if {$parasitics_source eq "estimated"} {
  verdict parasitics 0 "insertion delay needs the routed clock tree's extracted wires"
  puts "clock arrival ($mode $corner): $failures failed"
  exit 1
}

# registers on port paths: endpoints of paths from the inputs, startpoints of paths to the outputs
set port_cells [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} { dict set port_cells [get_full_name [$pin instance]] 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} { dict set port_cells [get_full_name [$pin instance]] 1 }
}

# sinks are counted as the constraints' helper counts them in the layout tool, which includes the SRAM clock pins
# and leaves out clock gates and the registers of generated clocks. Each sink's arrival from the clock's source
# port is the midpoint of its early and late arrival.
set rows {}
foreach name $::env(CLOCKS) {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    verdict $name 0 "no such clock in mode $mode"
    continue
  }
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set all {}
  set ports {}
  set unparsed {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {$name ni [lmap other [get_property $pin clocks] { get_full_name $other }]} continue
    set cell [$pin instance]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend unparsed [get_full_name $pin]
      continue
    }
    set arrival [expr {($early + $late) / 2 - $rise}]
    lappend all $arrival
    if {[dict exists $port_cells [get_full_name $cell]]} { lappend ports $arrival }
  }

  if {[llength $unparsed] || ![llength $all]} {
    verdict $name 0 "[llength $all] registers read, [llength $unparsed] arrivals not parsed [lrange $unparsed 0 2]"
    continue
  }
  if {![llength $ports]} {
    verdict $name 0 "none of its [llength $all] registers is on a port path"
    continue
  }

  # the port budgets count from this mean, so the two must agree
  set reference [mean_clock_arrival $name]
  verdict $name [expr {abs([mean $all] - $reference) < 0.001}] [format \
    "%d of %d registers on port paths, mean %.3f ns, all registers %.3f ns, constraints' mean %.3f ns" \
    [llength $ports] [llength $all] [mean $ports] [mean $all] $reference]
  lappend rows [join [list $mode $corner_name $name {*}[summary $ports] {*}[summary $all]] \t]
}

set output [open $::env(OUTPUT) w]
puts $output [join {mode corner clock port_registers port_mean port_min port_max registers mean min max} \t]
foreach row $rows {
  puts $output $row
}
close $output

puts "clock arrival ($mode $corner): $failures failed"
if {$failures} { exit 1 }
