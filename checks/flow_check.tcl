set collect_unmatched 1
source flow/setup.tcl
source checks/spare_flops.tcl

set block [ord::get_db_block]
set failures 0

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

# constraints
verdict sdc_matches [expr {![llength $sdc_unmatched]}] "[llength $sdc_unmatched] unmatched [lrange $sdc_unmatched 0 1]"
with_output_to_variable setup {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}

# spare flip-flops whose clock is still tied
lassign [tied_spare_flops] tied_spares spares_counted

# A spare flip-flop with a tied clock is unclocked by design, so its pins are left out of the warnings, and a
# warning that lists no other pin is left out.
set warnings {}
set spare_pins 0
foreach block_text [regexp -all -inline -line {^(?:Warning.*$)(?:\n  \S.*$)*} $setup] {
  set lines [split $block_text \n]
  set pins [lmap line [lrange $lines 1 end] { string trim $line }]
  set counted [lmap pin $pins { expr {[dict exists $tied_spares [regsub {/[^/]*$} $pin {}]] ? [continue] : $pin} }]
  incr spare_pins [expr {[llength $pins] - [llength $counted]}]
  if {[llength $pins] && ![llength $counted]} continue
  lappend warnings "[lindex $lines 0] [lrange $counted 0 2]"
}
verdict constrained [expr {![llength $warnings]}] \
  [join [concat $warnings [list "$spare_pins pins of tied spare flip-flops left out"]] "; "]

# placement
set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict placement $placement_ok [expr {$placement_ok ? "check_placement is clean" : $message}]

# macros
set grid [expr {round([[$block getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set boxes {}
set faults {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend faults "$name off the manufacturing grid" }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend faults "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros [expr {[llength $boxes] && ![llength $faults]}] "[llength $boxes] macros, [llength $faults] faults [lrange $faults 0 2]"

# supplies
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $open_pins]}] "[llength $open_pins] supply pins on no net of their kind [lrange $open_pins 0 2]"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict grid_$net $grid_ok [expr {$grid_ok ? "check_power_grid is clean" : $message}]
}

puts "flow check: $failures failed, [dict size $tied_spares] spare flip-flops with a tied clock left out,\
  $spares_counted counted"
if {$failures} { exit 1 }
