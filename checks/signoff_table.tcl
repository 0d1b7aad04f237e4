source checks/timing_setup.tcl
source checks/spare_flops.tcl

set related {clk_ck clk_h clk_q}
set table [open $::env(OUTPUT) w]
puts $table [join [list parasitics $parasitics] \t]
puts $table [join [list sdc $::env(SDC_FILES)] \t]
puts $table [join [list liberty $cell_views/$cell_view.lib] \t]
if {$corner eq "fast"} {
  set hold_margin $hold_margin_fast
}

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# spare flip-flops whose clock is still tied
lassign [tied_spare_flops] tied_spares spares_counted
puts $table [join [list spares left_out [dict size $tied_spares]] \t]
puts $table [join [list spares counted $spares_counted] \t]

# pin sets, the tied spare flip-flops left out
set register_outputs [all_registers -output_pins]
set capture_pins {}
set scan_pins {}
set scan_data_pins {}
set scan_enable_pins {}
set reset_pins {}
foreach pin [all_registers -data_pins] {
  if {[dict exists $tied_spares [get_full_name [$pin instance]]]} continue
  switch [get_property $pin lib_pin_name] {
    SCD { lappend scan_pins $pin; lappend scan_data_pins $pin }
    SCE { lappend scan_pins $pin; lappend scan_enable_pins $pin }
    RESET_B { lappend reset_pins $pin }
    default { lappend capture_pins $pin }
  }
}
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
lappend capture_pins {*}[get_pins -quiet -of_objects $clock_gates -filter "lib_pin_name == GATE"]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# path classes as -through lists, the last list being the endpoints
set classes [dict create \
  register [list [list $register_outputs $capture_pins]] \
  port [list [list $inputs [concat $capture_pins $reset_pins $outputs]] [list $outputs]] \
  scan [list [list $scan_pins]] \
  reset [list [list $register_outputs $reset_pins]] \
  all [list {}]]

proc pin_class {pin} {
  if {[get_property $pin is_port]} { return port }
  set name [get_property $pin lib_pin_name]
  if {$name in {SCD SCE}} { return scan }
  if {$name eq "RESET_B"} { return reset }
  return register
}

proc path_class {path} {
  set start [pin_class [get_property $path startpoint]]
  set end [pin_class [get_property $path endpoint]]
  if {$end eq "scan"} { return scan }
  if {$start eq "port" || $end eq "port"} { return port }
  if {$end eq "reset"} { return reset }
  if {$start eq "register"} { return register }
  return other
}

proc worst_path {side from to throughs} {
  set worst {}
  foreach through $throughs {
    set options {}
    foreach pins $through {
      lappend options -through $pins
    }
    foreach path [find_timing_paths -path_delay $side -from [get_clocks $from] {*}$options -to [get_clocks $to] \
      -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  return $worst
}

# worst path of each class between the related clocks
foreach from $related {
  foreach to $related {
    if {$from eq $to} continue
    foreach {side check} {max setup min hold} {
      dict for {class throughs} $classes {
        set path [worst_path $side $from $to $throughs]
        if {$path eq ""} {
          puts $table [join [list path $from $to $check $class none] \t]
          continue
        }
        set found [path_class $path]
        if {$class ne "all" && $found ne $class} {
          error "the $class search from $from to $to ($check) found a $found path"
        }
        if {$class eq "all"} {
          set class all:$found
        }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $table [join [list path $from $to $check $class [format %.3f $slack] $start $end] \t]
        puts [format "%-5s %-8s %-6s to %-6s %8.3f  %s to %s" $check $class $from $to $slack $start $end]
      }
    }
  }
}

# scan-data pins in this mode
set scan_cells {}
foreach pin $scan_pins {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell ni $scan_cells} { lappend scan_cells $cell }
}
set counts [dict create SCD 0 SCE 0 SCD_timed 0 SCE_timed 0 SCD_below_margin 0]
set worst_hold {}
foreach pin $scan_pins {
  set name [get_property $pin lib_pin_name]
  dict incr counts $name
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack > 1e6} continue
  dict incr counts ${name}_timed
  if {$name eq "SCD" && $slack < $hold_margin} { dict incr counts SCD_below_margin }
  if {$name eq "SCD" && ($worst_hold eq "" || $slack < $worst_hold)} { set worst_hold $slack }
}

# buffers whose whole fanout is the given pins, directly or through other such buffers
proc buffers_feeding_only {pins} {
  set only_buffers {}
  set loads [dict create]
  foreach pin $pins { dict set loads [get_full_name $pin] 1 }
  set candidates $pins
  while {[llength $candidates]} {
    set next {}
    foreach pin $candidates {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set buffer [get_cells -of_objects $driver]
      set buffer_name [get_full_name $buffer]
      if {[dict exists $only_buffers $buffer_name]} continue
      if {![get_property [get_lib_cells -of_objects $buffer] is_buffer]} continue
      if {[get_ports -quiet -of_objects $net] ne ""} continue
      set only 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![dict exists $loads [get_full_name $load]]} { set only 0; break }
      }
      if {!$only} continue
      dict set only_buffers $buffer_name 1
      foreach input [get_pins -of_objects $buffer -filter "direction == input"] {
        dict set loads [get_full_name $input] 1
        lappend next $input
      }
    }
    set candidates $next
  }
  return [dict keys $only_buffers]
}

# the scan-enable tree apart from the buffers on scan-data paths
set scan_only [buffers_feeding_only $scan_data_pins]
set enable_only [buffers_feeding_only $scan_enable_pins]

puts $table [join [list scan cells $scan_cells] \t]
dict for {key value} $counts {
  puts $table [join [list scan $key $value] \t]
}
puts $table [join [list scan hold_margin $hold_margin] \t]
puts $table [join [list scan worst_hold [expr {$worst_hold eq "" ? "none" : [format %.3f $worst_hold]}]] \t]
puts $table [join [list scan buffers [llength $scan_only]] \t]
puts $table [join [list scan enable_buffers [llength $enable_only]] \t]

# hold repair names its buffers holdN
set repair_buffers [llength [lsearch -all -regexp $scan_only {^hold[0-9]+$}]]
puts $table [join [list scan hold_buffers $repair_buffers] \t]
puts "spare flip-flops: [dict size $tied_spares] with a tied clock left out, $spares_counted counted"
puts "scan-data pins: $counts, worst SCD hold $worst_hold, [llength $scan_only] buffers feed only scan-data pins,\
  $repair_buffers of them from hold repair, [llength $enable_only] only scan-enable pins"
close $table
