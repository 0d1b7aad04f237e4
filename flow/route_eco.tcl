set ::clock_tree_built 1
source flow/setup.tcl

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set reports $::env(REPORTS)/$::env(STAGE)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Synthesis renumbers its cells in a new netlist, so a name alone may point at another cell. An entry is applied
# only when the master, the net on the faulty pin and the origin all match.
set faults {}
set moves {}
foreach entry $route_eco_moves {
  if {[llength $entry] != 7 || ![string is double -strict [lindex $entry 4]] ||
      ![string is double -strict [lindex $entry 5]] || ![string is integer -strict [lindex $entry 6]]} {
    lappend faults "{$entry}: expected {cell master net pin x y sites}"
    continue
  }
  lassign $entry name master net_name pin x y sites
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name: the layout has no such cell"
    continue
  }
  set found [[$inst getMaster] getName]
  if {$found ne $master} {
    lappend faults "$name: the master is $found, not $master"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend faults "$name: $found has no pin $pin"
  } else {
    set net [$iterm getNet]
    set on [expr {$net eq "NULL" ? "no net" : [string map {\\ {}} [$net getName]]}]
    if {$on ne [string map {\\ {}} $net_name]} {
      lappend faults "$name: pin $pin is on $on, not $net_name"
    }
  }
  lassign [$inst getLocation] x0 y0
  if {$x0 != round($x * $dbu) || $y0 != round($y * $dbu)} {
    lappend faults "$name: the origin is ([microns $x0], [microns $y0]) um, not ($x, $y)"
  }
  if {$sites == 0} {
    lappend faults "$name: a move of 0 sites"
  }
  lappend moves $inst $sites
}

# the sites moved to must lie in the cell's row and hold nothing but fill or the moved cells themselves
if {[llength $moves] && ![llength $faults]} {
  set targets {}
  foreach {inst sites} $moves {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + $sites * $site_width}]
    set x1 [expr {[$box xMax] + $sites * $site_width}]
    set row ""
    foreach candidate [$block getRows] {
      set row_box [$candidate getBBox]
      if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
        set row $row_box
      }
    }
    if {$row eq "" || $x0 < [$row xMin] || $x1 > [$row xMax]} {
      lappend faults "[$inst getName]: [microns $x0] to [microns $x1] um leaves its row"
    }
    foreach target $targets {
      lassign $target other other_x0 other_x1 other_y0
      if {$other_y0 == [$box yMin] && $x0 < $other_x1 && $x1 > $other_x0} {
        lappend faults "[$inst getName]: moves onto the new place of [$other getName]"
      }
    }
    lappend targets [list $inst $x0 $x1 [$box yMin] [$box yMax]]
  }
  set moved [lmap target $targets { lindex $target 0 }]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] eq "CORE_SPACER" || $other in $moved} continue
    set box [$other getBBox]
    foreach target $targets {
      lassign $target inst x0 x1 y0 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "[$inst getName]: the sites from [microns $x0] to [microns $x1] um hold [$other getName]"
      }
    }
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "route ECO: $fault"
  }
  error "route ECO: route_eco_moves does not match this layout, [llength $faults] faults above"
}

# each listed cell moves along its row, and the nets on its pins lose their wiring and are routed again with the
# rest of the layout kept
if {[llength $moves]} {
  remove_fillers
  global_route -start_incremental
  foreach {inst sites} $moves {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $sites * $site_width}] $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc ${reports}_drc.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose -report_file_name ${reports}_placement.rpt
}
puts "cells moved: [expr {[llength $moves] / 2}]"

write_db $::env(OUTPUT_DB)
