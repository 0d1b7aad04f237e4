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

# path classes of the clk_ck family and its ports, each as report_checks arguments
set srams [get_cells -hierarchical -filter "ref_name == $sram"]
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
  recovery_clk_ck [list -to [get_clocks clk_ck] -path_group asynchronous] \
  recovery_clk_h [list -to [get_clocks clk_h] -path_group asynchronous] \
  recovery_clk_q [list -to [get_clocks clk_q] -path_group asynchronous] \
]

# and the worst path between each pair of the related clocks
foreach launch {clk_ck clk_h clk_q} {
  foreach capture {clk_ck clk_h clk_q} {
    lappend classes ${launch}_to_$capture [list -from [get_clocks $launch] -to [get_clocks $capture]]
  }
}

# worst path of a class over every path group that it reaches: slack, launch and capture edges, start and end
proc worst_path {arguments} {
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 1 -format full {*}$arguments
  }
  set worst {}
  foreach report [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {![regexp {^ (\S+)} $report -> start] || ![regexp {Endpoint: (\S+)} $report -> end] ||
        ![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
      error "unparsed path report: [string range $report 0 200]"
    }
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

# A path whose window spans k clk_ck periods reaches zero slack at a period shorter by its slack over k. The bounded
# crossings have no capture edge, and each bound is one clk_ck period.
set out [open $::env(OUTPUT) w]
puts $out [join {class slack_ns window_periods startpoint endpoint} \t]
set headroom {}
foreach {name arguments} $classes {
  set path [worst_path $arguments]
  if {$path eq ""} {
    puts $out [join [list $name none - - -] \t]
    continue
  }
  lassign $path slack launch capture start end
  set window -
  set periods 1
  if {$capture ne ""} {
    set periods [expr {round(($capture - $launch) / $clk_ck_period)}]
    set window [format %.2f [expr {($capture - $launch) / $clk_ck_period}]]
  }
  puts $out [join [list $name $slack $window $start $end] \t]
  set zero [expr {$clk_ck_period - $slack / $periods}]
  if {$headroom eq "" || $zero > [lindex $headroom 0]} {
    set headroom [list $zero $name $start $end]
  }
}
puts $out [join [list headroom_period_ns [format %.3f [lindex $headroom 0]] {*}[lrange $headroom 1 end]] \t]

# failing setup and recovery endpoints of every group
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end
}
puts $out "failing_endpoints\t[llength [regexp -all -inline -line {VIOLATED\)$} $text]]"
close $out
