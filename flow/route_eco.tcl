set ::clock_tree_built 1
source flow/setup.tcl

set reports $::env(REPORTS)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# every listed cell must still exist, since a cell of another layout is no fix
set moves {}
foreach {name sites} $route_eco_moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route ECO: the layout has no cell $name"
  }
  lappend moves $inst $sites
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
    -output_drc $reports/route_eco_drc.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose -report_file_name $reports/route_eco_placement.rpt
}
puts "cells moved: [expr {[llength $moves] / 2}]"

write_db $::env(OUTPUT_DB)
