read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc outline {rect} {
  lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {um $value}
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(INPUT_DB) holds no global routing grid"
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] {*}[outline [$inst getBBox]]]
  }
}
if {![llength $srams]} {
  error "$::env(INPUT_DB) holds no SRAM"
}

set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [[$block getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "the technology of $::env(INPUT_DB) has no layer $name"
  }
  lappend layers $layer
}

# grid lines are the lower edges of the cells, and the last cell ends at the die edge
set die [$block getDieArea]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set ends_x [concat [lrange $grid_x 1 end] [$die xMax]]
set ends_y [concat [lrange $grid_y 1 end] [$die yMax]]

set out [open $::env(OUTPUT).part w]
puts $out [join [list die {*}[outline $die]] \t]
puts $out [join [list core {*}[outline [$block getCoreArea]]] \t]
foreach sram [lsort -index 0 $srams] {
  puts $out [join [list sram {*}$sram] \t]
}
set header {x0_um y0_um x1_um y1_um}
foreach layer $layers {
  lappend header [$layer getName]_usage [$layer getName]_capacity
}
puts $out [join $header \t]

set total_usage 0.0
set column 0
foreach x0 $grid_x x1 $ends_x {
  set row 0
  foreach y0 $grid_y y1 $ends_y {
    set line [list [um $x0] [um $y0] [um $x1] [um $y1]]
    foreach layer $layers {
      set usage [$grid getUsage $layer $column $row]
      set total_usage [expr {$total_usage + $usage}]
      lappend line [format %g $usage] [format %g [$grid getCapacity $layer $column $row]]
    }
    puts $out [join $line \t]
    incr row
  }
  incr column
}
close $out

if {$total_usage <= 0} {
  file delete $::env(OUTPUT).part
  error "the global routing grid of $::env(INPUT_DB) has no usage on Metal2 to Metal5"
}
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "congestion map of $::env(INPUT_DB): [llength $grid_x] by [llength $grid_y] grid cells,\
  [llength $srams] SRAMs, written to $::env(OUTPUT)"
