set prefix $::env(REPORTS)/$::env(STAGE)

check_setup -verbose > ${prefix}_check_setup.rpt
report_design_area > ${prefix}_area.rpt
set cells 0
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  } else {
    incr cells
  }
}
set count [open ${prefix}_cells.rpt w]
puts $count "placed standard cells $cells"
puts $count "fill cells $fill"
close $count

# worst slack and total negative slack of each path group, setup and hold
proc group_summary {group side} {
  with_output_to_variable text {
    report_checks -path_delay $side -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 1e9 -format end
  }
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
      incr count
    }
  }
  return [format "%-10s %-5s %9s %11.3f %7d" $group $side $worst $total $count]
}

set summary [open ${prefix}_slack.rpt w]
puts $summary [format "%-10s %-5s %9s %11s %7s" group check wns tns ends]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  foreach side {max min} {
    puts $summary [group_summary $group $side]
  }
}
close $summary

# worst paths of each group and of each direction among the related clocks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > ${prefix}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${prefix}_hold_paths.rpt
set related [lmap clock {clk_ck clk_h clk_q} { expr {[llength [get_clocks -quiet $clock]] ? $clock : [continue]} }]
set directions [open ${prefix}_directions.rpt w]
foreach from $related {
  foreach to $related {
    if {$from eq $to} continue
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -format full_clock_expanded
      }
      puts $directions "==== $from to $to, [expr {$side eq "max" ? "setup" : "hold"}]"
      puts $directions $text
    }
  }
}
close $directions
