set design $::env(DESIGN)
set mode $::env(MODE)
source flow/settings.tcl
source flow/parasitics.tcl

# one corner in this session
set corner slow_1p08V_125C
if {$::env(CORNER) eq "fast"} {
  set corner fast_1p32V_m40C
}
read_liberty $cell_views/sg13g2_stdcell_$corner.lib
read_liberty $::env(VIEWS)/${design}_${mode}_$corner.lib
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# the top's wires, extracted and scaled to the RC corner
extract_for_timing $::env(TRIAL)/timing/trial_top_$::env(CORNER).spef $::env(CORNER)
read_sdc flow/trial_top/$mode.sdc

# the top's registers at the block's mean clock arrival
set source [open $::env(ARRIVAL)]
set header [split [gets $source] \t]
set column [lsearch -exact $header mean]
set arrivals {}
while {[gets $source line] >= 0} {
  set fields [split $line \t]
  dict set arrivals [lindex $fields 2] [lindex $fields $column]
}
close $source
set latencies {}
foreach clock [get_clocks top_*] {
  set name [string range [get_full_name $clock] 4 end]
  if {![dict exists $arrivals $name]} {
    error "$::env(ARRIVAL) has no arrival of $name"
  }
  set_clock_latency -source [dict get $arrivals $name] $clock
  lappend latencies "$name [dict get $arrivals $name]"
}

# ports without a timed path
set unconstrained {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND} || [sta::is_clock_src [sta::get_port_pin $port]]} continue
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    set timed [llength [lmap end $ends { expr {[$end is_unconstrained] ? [continue] : 1} }]]
  } else {
    set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    set timed [llength [lmap end $ends { expr {[$end is_unconstrained] ? [continue] : 1} }]]
  }
  if {!$timed} {
    lappend unconstrained $name
  }
}

# drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report: $annotation"
}

report_checks -path_delay max -group_path_count 3 -digits 3 > $::env(TRIAL)/timing/${mode}_$::env(CORNER)_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(TRIAL)/timing/${mode}_$::env(CORNER)_paths.rpt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "trial top timing: %s %s setup %.3f ns, setup total %.3f ns, hold %.3f ns, %d ports unconstrained%s,\
  %d drivers unannotated, top clocks at %s" $mode $corner $setup $total $hold [llength $unconstrained] \
  [expr {[llength $unconstrained] ? " ([join $unconstrained { }])" : ""}] $unannotated [join $latencies {, }]]
