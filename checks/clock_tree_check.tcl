source checks/timing_setup.tcl
source checks/spare_flops.tcl

set insertion_limit 3.0
set skew_limit 0.6
set crossing_skew_limit 0.7
set related {clk_ck clk_h clk_q}
set failures 0

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

puts "clock tree check: [file tail $::env(INPUT_DB)], corner $corner, parasitics $parasitics"

# tree: cells between the clock ports and the sinks, walked through the database
set clock_cells [dict create]
set largest_fanout 0
set widest_net ""
set visited [dict create]
set pending {}
foreach port {clk_ck pclk scan_clk} {
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} { lappend pending $net }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate|mux2|slgcp|lgcp)} $master]} continue
    if {[regexp {mux2} $master] && $pin eq "S"} continue
    if {[regexp {gcp} $master] && $pin ne "CLK"} continue
    if {[regexp {^sg13g2_(buf|inv)} $master]} { dict set clock_cells [$inst getName] $master }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  if {$loads > $largest_fanout} {
    set largest_fanout $loads
    set widest_net [$net getName]
  }
}
verdict tree [expr {[dict size $clock_cells] > 0}] \
  "[dict size $clock_cells] clock buffers and inverters, largest fanout $largest_fanout on $widest_net"

# latency of every sink: register and SRAM clock pins, without clock gates and the spare flip-flops whose clock is
# still tied
set latency [dict create]
set sink_latency [dict create]
set unreached {}
set spares_left_out 0
set spares_counted 0
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[string match spare_* [get_full_name $inst]]} {
    if {[tied_clock $pin]} {
      incr spares_left_out
      continue
    }
    incr spares_counted
  }
  set gate 0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $output]} { set gate 1 }
  }
  if {$gate} continue
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set found 0
  foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
    dict set latency $clock [get_full_name $pin] $late
    if {$clock in $related} {
      set name [get_full_name $inst]
      if {![dict exists $sink_latency $name] || $late > [dict get $sink_latency $name]} {
        dict set sink_latency $name $late
      }
    }
    set found 1
  }
  if {!$found} { lappend unreached [get_full_name $pin] }
}
verdict sinks_reached [expr {![llength $unreached]}] \
  "[llength $unreached] sinks without a rising clock arrival [lrange $unreached 0 2]"

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# insertion delay from the clk_ck pin, late arrival with the derate
foreach clock $related {
  if {![dict exists $latency $clock]} {
    verdict insertion_$clock 0 "no sinks found"
    continue
  }
  lassign [spread [dict values [dict get $latency $clock]]] early late
  verdict insertion_$clock [expr {$late <= $insertion_limit}] \
    [format "%d sinks, %.3f to %.3f ns against %.1f" [dict size [dict get $latency $clock]] $early $late $insertion_limit]
}

# skew within each domain
foreach clock [concat $related pclk] {
  if {![dict exists $latency $clock]} {
    verdict skew_$clock 0 "no sinks found"
    continue
  }
  set pins [dict get $latency $clock]
  lassign [spread [dict values $pins]] early late
  set first ""
  set last ""
  dict for {pin value} $pins {
    if {$value == $early && $first eq ""} { set first $pin }
    if {$value == $late && $last eq ""} { set last $pin }
  }
  verdict skew_$clock [expr {$late - $early <= $skew_limit}] \
    [format "%.3f ns against %.1f, earliest %s, latest %s" [expr {$late - $early}] $skew_limit $first $last]
}

# skew across related clocks, between the launching and capturing sinks of every crossing path
# a path starts at the data output of its launching cell, so sinks are looked up by instance
foreach from $related {
  foreach to $related {
    if {$from eq $to} continue
    set paths [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint]
    set pairs 0
    set worst 0.0
    set worst_pair ""
    foreach path $paths {
      if {[catch {
        set start [get_full_name [[get_property $path startpoint] instance]]
        set end [get_full_name [[get_property $path endpoint_clock_pin] instance]]
      }]} continue
      if {![dict exists $sink_latency $start] || ![dict exists $sink_latency $end]} continue
      incr pairs
      set skew [expr {abs([dict get $sink_latency $end] - [dict get $sink_latency $start])}]
      if {$skew >= $worst} {
        set worst $skew
        set worst_pair "$start to $end"
      }
    }
    if {$pairs == 0} {
      puts [format "note %-22s no register-to-register paths" crossing_${from}_$to]
      continue
    }
    verdict crossing_${from}_$to [expr {$worst <= $crossing_skew_limit}] \
      [format "%.3f ns over %d paths against %.1f, %s" $worst $pairs $crossing_skew_limit $worst_pair]
  }
}

puts "clock tree check ($corner): $failures failed, $spares_left_out spare flip-flops with a tied clock left out,\
  $spares_counted counted"
if {$failures} { exit 1 }
