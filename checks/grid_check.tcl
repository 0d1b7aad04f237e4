read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

puts "grid check: [file tail $::env(INPUT_DB)]"

# stripes of each supply net by layer and direction, vias left aside
set allowed {Metal1 horizontal Metal5 horizontal TopMetal1 vertical}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    verdict grid_$name 0 "no net $name"
    continue
  }
  set counts [dict create]
  set stray {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set direction [expr {[$box getDX] >= [$box getDY] ? "horizontal" : "vertical"}]
      dict incr counts "$layer $direction"
      if {![dict exists $allowed $layer] || [dict get $allowed $layer] ne $direction} {
        lappend stray [format "%s %s at %.1f %.1f um" $layer $direction [expr {double([$box xMin]) / $dbu}] \
          [expr {double([$box yMin]) / $dbu}]]
      }
    }
  }
  set missing {}
  foreach {layer direction} $allowed {
    if {![dict exists $counts "$layer $direction"]} { lappend missing "$layer $direction" }
  }
  set detail [join [lmap {key count} $counts { format "%s %d" $key $count }] ", "]
  if {[llength $missing]} { append detail "; missing [join $missing {, }]" }
  if {[llength $stray]} { append detail "; [llength $stray] off the plan, [join [lrange $stray 0 2] {, }]" }
  verdict grid_$name [expr {![llength $stray] && ![llength $missing]}] $detail
}

puts "grid check: $failures failed"
if {$failures} { exit 1 }
