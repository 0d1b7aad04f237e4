source flow/setup.tcl

# placement parasitics, or the routed database's own extraction; ideal clocks until the tree is built
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
if {[llength [get_cells -quiet -hierarchical clkbuf*]]} {
  set ::clock_tree_built 1
  constrain_on_parasitics
}

set clk_ck_period [get_property [get_clocks clk_ck] period]

# Paths from and to the scan ports go to a group of their own, which every class leaves out. They carry no function
# in func, so the headroom is taken over the functional paths, and their worst path is given beside it.
group_path -name test_ports -from [get_ports scan_in*]
group_path -name test_ports -to [get_ports scan_out*]

# buffers and inverters from a net to the loads that are neither
proc loads_behind_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $pin
      }
    }
  }
  return $loads
}

# Each reset leaves its source register through a gate on which scan_mode holds it inactive. The net behind that
# gate is the reset net, which the synthesized and repaired netlist names afresh.
set scan_mode_nets [list [get_nets scan_mode]]
foreach pin [loads_behind_buffers [get_nets scan_mode]] {
  lappend scan_mode_nets [get_nets -of_objects $pin]
}
set scan_mode_nets [lmap net $scan_mode_nets { get_full_name $net }]

# The tie cells of a scan flip-flop's inputs take its name with a number appended, so only flip-flops are matched.
proc reset_net {register} {
  set cell [get_cells -hierarchical "$register\$*" -filter "ref_name =~ sg13g2_*df*"]
  if {[llength $cell] != 1} {
    error "expected one source register $register of a reset, found [llength $cell]"
  }
  set gates {}
  foreach load [loads_behind_buffers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]] {
    set gate [get_cells -of_objects $load]
    foreach input [get_pins -of_objects $gate -filter "direction == input"] {
      if {[get_full_name [get_nets -of_objects $input]] in $::scan_mode_nets} {
        lappend gates $gate
        break
      }
    }
  }
  if {[llength $gates] != 1} {
    error "expected one scan_mode gate behind $register, found [llength $gates]"
  }
  return [get_nets -of_objects [get_pins -of_objects [lindex $gates 0] -filter "direction == output"]]
}

set resets {
  rst_ck_n u_clocks.block_ck_n
  rst_drain_ck_n u_clocks.drain_delay[15]
  rst_h_n u_clocks.block_h_n
  rst_drain_h_n u_clocks.drain_h_n
  rst_q_n u_clocks.block_q_n
}

# clock gate enables, the dividers' root gates aside
set enable_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  if {[string match u_clocks.* [get_full_name $gate]]} continue
  lappend enable_pins {*}[get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
}

# path classes of the clk_ck family and its ports, each as report_checks arguments
set srams [concat {*}[lmap master $sram_masters { get_cells -hierarchical -filter "ref_name == $master" }]]
set classes [list \
  scheduler_loop [list -from [get_cells -hierarchical {g_bank[*].u_bank_machine.* u_scheduler.*}] \
    -to [get_cells -hierarchical {u_scheduler.dfi_cs_n* u_scheduler.dfi_ras_n* u_scheduler.dfi_cas_n* u_scheduler.dfi_we_n*
      u_scheduler.dfi_address* u_scheduler.dfi_bank*}]] \
  configuration [list -from [get_cells -hierarchical u_config.config_ck*] -path_group {clk_ck clk_h clk_q}] \
  enqueue_grant [list -from [get_clocks clk_q] -to [get_cells -hierarchical u_enqueue.*]] \
  enqueue_loop [list -from [get_cells -hierarchical u_enqueue.*] -to [get_cells -hierarchical u_enqueue.*]] \
  sram_read_data [list -through [get_pins -of_objects $srams -filter "direction == output"]] \
  write_data [list -from [get_cells -hierarchical u_write_path.*] -to [get_cells -hierarchical u_write_path.*] \
    -path_group {clk_ck clk_h}] \
  dfi_inputs [list -from [get_ports -filter "direction == input" dfi_*]] \
  dfi_outputs [list -to [get_ports -filter "direction == output" dfi_*]] \
  core_inputs [list -from [get_ports -filter "direction == input" core*]] \
  core_outputs [list -to [get_ports -filter "direction == output" core*]] \
  crossings [list -path_group [list {path delay}]] \
]

# recovery of the flip-flops on each reset net, named in the last column
set class_nets [dict create]
foreach {reset register} $resets {
  set net [reset_net $register]
  lappend classes recovery_$reset [list -through $net -path_group asynchronous]
  dict set class_nets recovery_$reset [get_full_name $net]
}

# the worst path between each pair of the related clocks
foreach launch {clk_ck clk_h clk_q} {
  foreach capture {clk_ck clk_h clk_q} {
    lappend classes ${launch}_to_$capture [list -from [get_clocks $launch] -to [get_clocks $capture]]
  }
}

set hold_classes {}
if {[llength $enable_pins]} {
  lappend classes clock_gate_enable [list -to $enable_pins]
  lappend hold_classes clock_gate_enable_hold [list -to $enable_pins]
} else {
  lappend classes clock_gate_enable {}
  lappend hold_classes clock_gate_enable_hold {}
}

# worst path of a class over every path group that it reaches, the test ports aside unless asked for: slack,
# launch and capture edges, start and end
proc worst_path {side arguments {left_out test_ports}} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 1 -format full {*}$arguments
  }
  set worst {}
  foreach report [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {![regexp {^ (\S+)} $report -> start] || ![regexp {Endpoint: (\S+)} $report -> end] ||
        ![regexp {Path Group: ([^\n]+)} $report -> group] || ![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
      error "unparsed path report: [string range $report 0 200]"
    }
    if {$group in $left_out} continue
    if {$worst ne "" && $slack >= [lindex $worst 0]} continue
    # a bound set without clock latency has no capture edge
    set edges [regexp -all -inline {([0-9.]+)\s+[0-9.]+\s+clock \S+ \((?:rise|fall) edge\)} $report]
    if {[llength $edges] < 4} {
      set worst [list $slack {} {} $start $end]
    } else {
      set worst [list $slack [lindex $edges 1] [lindex $edges 3] $start $end]
    }
  }
  return $worst
}

# one line of the report, and the path's window in clk_ck periods, 1 for a bound
proc class_line {out name path} {
  if {$path eq ""} {
    puts $out [join [list $name none - - - -] \t]
    return 1
  }
  lassign $path slack launch capture start end
  set window -
  set periods 1
  if {$capture ne ""} {
    set periods [expr {round(($capture - $launch) / $::clk_ck_period)}]
    set window [format %.2f [expr {($capture - $launch) / $::clk_ck_period}]]
  }
  set net [expr {[dict exists $::class_nets $name] ? [dict get $::class_nets $name] : "-"}]
  puts $out [join [list $name $slack $window $start $end $net] \t]
  return $periods
}

# A path whose window spans k clk_ck periods reaches zero slack at a period shorter by its slack over k. The bounded
# crossings have no capture edge, and each bound is one clk_ck period.
set out [open $::env(OUTPUT) w]
puts $out [join {class slack_ns window_periods startpoint endpoint reset_net} \t]
set headroom {}
foreach {name arguments} $classes {
  set path [expr {[llength $arguments] ? [worst_path max $arguments] : ""}]
  set periods [class_line $out $name $path]
  if {$path eq ""} continue
  lassign $path slack launch capture start end
  set zero [expr {$clk_ck_period - $slack / $periods}]
  if {$headroom eq "" || $zero > [lindex $headroom 0]} {
    set headroom [list $zero $name $start $end]
  }
}
foreach {name arguments} $hold_classes {
  class_line $out $name [expr {[llength $arguments] ? [worst_path min $arguments] : ""}]
}
puts $out [join [list headroom_period_ns [format %.3f [lindex $headroom 0]] {*}[lrange $headroom 1 end] -] \t]
class_line $out test_ports [worst_path max {-path_group test_ports} {}]

# failing setup and recovery endpoints of every group
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end
}
puts $out "failing_endpoints\t[llength [regexp -all -inline -line {VIOLATED\)$} $text]]"
close $out
