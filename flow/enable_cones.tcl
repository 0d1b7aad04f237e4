read_db $::env(INPUT_DB)

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A master that none of the patterns names is unknown, and the walk stops with an error where it meets one, so
# that a new cell type can never drop out of the count unseen.
set class_patterns {
  gate     {^sg13g2_s?lgcp_}
  flop     {^sg13g2_s?df}
  latch    {^sg13g2_dl[hl]}
  tie      {^sg13g2_tie(hi|lo)$}
  physical {^sg13g2_(fill|decap|antenna)}
  logic    {^sg13g2_(inv|buf|dlygate4sd\d|nand\d|nor\d|and\d|or\d|xor\d|xnor\d|a21oi?|a221oi|a22oi|o21ai|mux\d|ebufn|einvn)}
}

proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists ::class_of($name)]} { return $::class_of($name) }
  set class unknown
  if {[$master isBlock]} {
    set class sram
  } elseif {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set class physical
  } else {
    foreach {candidate pattern} $::class_patterns {
      if {[regexp $pattern $name]} {
        set class $candidate
        break
      }
    }
  }
  set ::class_of($name) $class
  return $class
}

proc unit_of {name} {
  if {[regexp {^([^.\\]+)[.\\]} $name -> unit]} { return $unit }
  return (top)
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# the single driver of a net, as {cell ITERM}, {port BTERM} or {supply NET}
proc driver_of {net context} {
  if {[$net getSigType] in {POWER GROUND}} { return [list supply $net] }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [list cell $iterm] }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] in {INPUT INOUT}} { lappend drivers [list port $term] }
  }
  if {[llength $drivers] != 1} {
    error "net [$net getName] ($context) has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc gate_units {inst} {
  return [join [lsort -unique [dict get $::cone_cells $inst]] " "]
}

proc describe {driver} {
  lassign $driver kind object
  switch $kind {
    cell {
      set inst [$object getInst]
      return "[$inst getName]/[[$object getMTerm] getName] [[$inst getMaster] getName]"
    }
    port { return "port [$object getName]" }
    supply { return "supply [$object getName]" }
  }
}

proc source_kind {driver} {
  lassign $driver kind object
  if {$kind ne "cell"} { return $kind }
  return [cell_class [$object getInst]]
}

# Walk back from a net through logic cells. Returns the logic cells, the ties and the sources where the walk
# stopped (flip-flops, latches, SRAMs, gate outputs, ports, supplies).
proc cone_of {start context} {
  set cells [dict create]
  set ties [dict create]
  set sources [dict create]
  set seen [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [driver_of $net $context]
    set kind [source_kind $driver]
    switch $kind {
      logic {
        set inst [[lindex $driver 1] getInst]
        dict set cells $inst 1
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
          set input [$iterm getNet]
          if {$input eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] ($context) is unconnected"
          }
          lappend queue $input
        }
      }
      tie {
        dict set ties [[lindex $driver 1] getInst] 1
        dict set sources [describe $driver] tie
      }
      flop - latch - sram - gate - port - supply {
        dict set sources [describe $driver] $kind
      }
      default {
        error "net [$net getName] ($context) is driven by [describe $driver], a cell the walk cannot classify"
      }
    }
  }
  return [list [dict keys $cells] [dict keys $ties] $sources]
}

# clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
if {[llength $gates] == 0} {
  error "no sg13g2_slgcp_1 in [file tail $::env(INPUT_DB)]"
}

# Every gate's test enable must come from the scan_mode port through buffers, or capture does not open it and
# the cones below are not the whole of what capture misses.
foreach inst $gates {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} { error "[$inst getName]: SCE pin is unconnected" }
  while 1 {
    set driver [driver_of $net "SCE of [$inst getName]"]
    lassign $driver kind object
    if {$kind eq "port"} break
    if {$kind ne "cell" || ![regexp {^sg13g2_buf_} [[[$object getInst] getMaster] getName]]} break
    set net [[[$object getInst] findITerm A] getNet]
  }
  if {$kind ne "port" || [$object getName] ne "scan_mode"} {
    error "[$inst getName]: SCE comes from [describe $driver], not from the scan_mode port through buffers"
  }
}

# A divider gate lies in u_clocks and takes its GATE from a constant or from u_clocks' own flip-flops. A gate in
# u_clocks fed from elsewhere, or one outside fed by those flip-flops alone, stops the count, because the two
# tests then disagree on what the gate is. An enable gate may have a constant enable.
set enable_gates {}
set divider_gates {}
set gate_nets [dict create]
set cone_of_gate [dict create]
foreach inst $gates {
  set name [$inst getName]
  set net [[$inst findITerm GATE] getNet]
  if {$net eq "NULL"} { error "$name: GATE pin is unconnected" }
  dict set gate_nets $inst $net
  lassign [cone_of $net "GATE of $name"] cells ties sources
  dict set cone_of_gate $inst [list $cells $ties $sources]

  set divider_flops 0
  set foreign 0
  dict for {source kind} $sources {
    if {$kind in {tie supply}} continue
    if {$kind eq "flop" && [unit_of $source] eq "u_clocks"} {
      incr divider_flops
    } else {
      incr foreign
    }
  }
  set in_clocks [expr {[unit_of $name] eq "u_clocks"}]
  if {($in_clocks && $foreign > 0) || (!$in_clocks && $divider_flops > 0 && $foreign == 0)} {
    error "$name: [expr {$in_clocks ? "lies in u_clocks" : "lies outside u_clocks"}] but its GATE comes from\
      [join [dict keys $sources] {, }]"
  }
  if {$in_clocks} {
    lappend divider_gates $inst
  } else {
    lappend enable_gates $inst
  }
}

# enables and their cones
set enables [dict create]
foreach inst $enable_gates {
  dict lappend enables [dict get $gate_nets $inst] $inst
}
set cone_cells [dict create]
set cone_ties [dict create]
dict for {net members} $enables {
  lassign [dict get $cone_of_gate [lindex $members 0]] cells ties sources
  foreach inst $cells {
    foreach member $members { dict lappend cone_cells $inst [unit_of [$member getName]] }
  }
  foreach inst $ties { dict set cone_ties $inst 1 }
}

# Walk back from every other input pin and every output port. A cell reached here feeds something that capture
# or an output can see. Antenna diodes, fill and decap observe nothing, so their pins are left out.
set enable_pins [dict create]
foreach inst $enable_gates { dict set enable_pins [$inst findITerm GATE] 1 }
set starts {}
set unknown_loads [dict create]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class in {logic physical}} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ni {INPUT INOUT} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[dict exists $enable_pins $iterm]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend starts $net
    if {$class eq "unknown"} { dict set unknown_loads $net [$inst getName] }
  }
}
foreach term [$block getBTerms] {
  if {[$term getIoType] in {OUTPUT INOUT} && [$term getNet] ne "NULL"} { lappend starts [$term getNet] }
}

set observed [dict create]
set seen [dict create]
set queue $starts
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set class [cell_class $inst]
    if {$class eq "tie"} { dict set observed $inst 1 }
    if {$class ne "logic"} continue
    dict set observed $inst 1
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
    }
  }
}

# a cone cell that drives a cell of no known class cannot be placed on either side
dict for {inst units} $cone_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[dict exists $unknown_loads $net]} {
      error "net [$net getName] of [$inst getName] feeds [dict get $unknown_loads $net], a cell the walk cannot classify"
    }
  }
}

# counts
set only {}
set shared {}
dict for {inst units} $cone_cells {
  if {[dict exists $observed $inst]} {
    lappend shared $inst
  } else {
    lappend only $inst
  }
}
set only_area 0.0
set shared_area 0.0
foreach inst $only { set only_area [expr {$only_area + [area_of $inst]}] }
foreach inst $shared { set shared_area [expr {$shared_area + [area_of $inst]}] }
set only_ties [lmap inst [dict keys $cone_ties] { if {[dict exists $observed $inst]} continue; set inst }]
set shared_ties [expr {[dict size $cone_ties] - [llength $only_ties]}]

set direct 0
set through_logic 0
set enable_rows {}
dict for {net members} $enables {
  set driver [driver_of $net "GATE of [[lindex $members 0] getName]"]
  set kind [source_kind $driver]
  lassign [dict get $cone_of_gate [lindex $members 0]] cells ties sources
  if {$kind eq "logic"} {
    incr through_logic
    set route logic
  } else {
    incr direct
    set route straight
  }
  set unobserved [llength [lmap inst $cells { if {[dict exists $observed $inst]} continue; set inst }]]
  set flops [llength [lmap {source source_class} $sources { if {$source_class ne "flop"} continue; set source }]]
  lappend enable_rows [list [$net getName] [llength $members] $kind $route [describe $driver] [llength $cells] $unobserved \
    $flops [join [lmap member $members { $member getName }] " "]]
}
set enable_rows [lsort -index 8 $enable_rows]

proc tally {pairs} {
  set counts [dict create]
  set areas [dict create]
  foreach {key inst} $pairs {
    dict incr counts $key
    if {![dict exists $areas $key]} { dict set areas $key 0.0 }
    dict set areas $key [expr {[dict get $areas $key] + [area_of $inst]}]
  }
  return [lmap key [lsort [dict keys $counts]] {
    list $key [dict get $counts $key] [format %.1f [dict get $areas $key]]
  }]
}
set by_name [tally [concat {*}[lmap inst $only { list [unit_of [$inst getName]] $inst }]]]
set by_gate [tally [concat {*}[lmap inst $only { list [string map {" " +} [gate_units $inst]] $inst }]]]
set by_master [tally [concat {*}[lmap inst $only { list [[$inst getMaster] getName] $inst }]]]

# report
proc table {channel title header rows} {
  set widths [lmap column $header { string length $column }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  puts $channel "\n$title"
  foreach row [concat [list $header] $rows] {
    puts $channel [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
  }
}

set summary [format "enable cones: %d enable gates, %d enables (%d from a flip-flop, %d through logic), %d cells\
  (%.1f um2) feed only enables, %d cells feed enables and other logic" [llength $enable_gates] [dict size $enables] \
  $direct $through_logic [llength $only] $only_area [llength $shared]]

set gate_rows {}
foreach inst $gates {
  set net [dict get $gate_nets $inst]
  set driver [driver_of $net "GATE of [$inst getName]"]
  set kind [expr {$inst in $divider_gates ? "divider" : "enable"}]
  lassign [dict get $cone_of_gate $inst] cells ties sources
  lappend gate_rows [list [$inst getName] $kind [$net getName] [describe $driver] [source_kind $driver] [llength $cells]]
}
set gate_rows [lsort -index 0 $gate_rows]

set straight_kinds [dict create]
foreach row $enable_rows {
  if {[lindex $row 3] eq "straight"} { dict incr straight_kinds [lindex $row 2] }
}

set report [open $::env(OUTPUT).part w]
puts $report "database $::env(INPUT_DB)"
puts $report $summary
puts $report "clock gates: [llength $gates] sg13g2_slgcp_1, [llength $enable_gates] enable gates,\
  [llength $divider_gates] divider gates ([join [lmap inst $divider_gates { $inst getName }] {, }])"
puts $report "enables with no logic cell before the gate: $direct\
  ([join [lmap {kind count} $straight_kinds { string cat "$count $kind" }] {, }])"
puts $report [format "logic cells feeding only enables: %d, %.1f um2" [llength $only] $only_area]
puts $report [format "logic cells feeding enables and other logic: %d, %.1f um2" [llength $shared] $shared_area]
puts $report "tie cells feeding only enables: [llength $only_ties], feeding enables and other logic: $shared_ties"
puts $report "test enables: every SCE comes from the scan_mode port through buffers"

table $report "cells feeding only enables, by unit of their name" {unit cells um2} $by_name
table $report "cells feeding only enables, by unit of the gates they feed" {unit cells um2} $by_gate
table $report "cells feeding only enables, by master" {master cells um2} $by_master
table $report "clock gates" {instance kind gate_net driver driver_kind cone_cells} $gate_rows
table $report "enables" {net gates driver_kind route driver cone_cells only_enables source_flops gate_instances} \
  $enable_rows
table $report "cells feeding only enables" {instance master um2 name_unit gate_units} [lsort -index 0 [lmap inst $only {
  list [$inst getName] [[$inst getMaster] getName] [format %.2f [area_of $inst]] [unit_of [$inst getName]] \
    [gate_units $inst]
}]]
table $report "cells feeding enables and other logic" {instance master um2 gate_units} [lsort -index 0 [lmap inst $shared {
  list [$inst getName] [[$inst getMaster] getName] [format %.2f [area_of $inst]] \
    [gate_units $inst]
}]]
table $report "tie cells feeding only enables" {instance master} [lsort -index 0 [lmap inst $only_ties {
  list [$inst getName] [[$inst getMaster] getName]
}]]
close $report
file rename -force $::env(OUTPUT).part $::env(OUTPUT)

puts $summary
