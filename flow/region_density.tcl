read_db $::env(INPUT_DB)

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set descriptor_strip [expr {round(100.0 * $dbu)}]

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc box_of {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc in_region {x y region} {
  lassign $region box holes
  if {![inside $x $y $box]} {
    return 0
  }
  foreach hole $holes {
    if {[inside $x $y $hole]} {
      return 0
    }
  }
  return 1
}

# Area of a box less the union of the blockers that overlap it, over the grid that their edges cut the box into, so
# that blockers which overlap each other are taken off once.
proc free_area {box blockers} {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    return 0
  }
  set clipped {}
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach blocker $blockers {
    lassign $blocker bx0 by0 bx1 by1
    set bx0 [expr {max($bx0, $x0)}]
    set by0 [expr {max($by0, $y0)}]
    set bx1 [expr {min($bx1, $x1)}]
    set by1 [expr {min($by1, $y1)}]
    if {$bx1 <= $bx0 || $by1 <= $by0} continue
    lappend clipped [list $bx0 $by0 $bx1 $by1]
    lappend xs $bx0 $bx1
    lappend ys $by0 $by1
  }
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  if {![llength $clipped]} {
    return $area
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
      set x [expr {($left + $right) / 2.0}]
      set y [expr {($bottom + $top) / 2.0}]
      foreach blocker $clipped {
        if {[inside $x $y $blocker]} {
          set area [expr {$area - ($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

# SRAM columns
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 10} {
  error "found [llength $srams] SRAMs where the floorplan has 10"
}
# A column is the SRAMs flush with one core edge, and spans the widest of them, since the descriptor SRAM may be
# narrower than the write-data SRAMs below it.
set stacks [dict create west {} east {}]
set spans [dict create west {} east {}]
foreach inst $srams {
  set box [box_of [$inst getBBox]]
  if {[lindex $box 0] == [$core xMin]} {
    set side west
  } elseif {[lindex $box 2] == [$core xMax]} {
    set side east
  } else {
    error "SRAM [$inst getName] at x [um [lindex $box 0]] to [um [lindex $box 2]] um is flush with neither core edge\
      at [um [$core xMin]] and [um [$core xMax]] um"
  }
  dict lappend stacks $side [list [lindex $box 1] [lindex $box 3] [$inst getName]]
  dict lappend spans $side [lindex $box 0] [lindex $box 2]
}
dict for {side stack} $stacks {
  if {[llength $stack] != 5} {
    error "the $side SRAM column holds [llength $stack] SRAMs, not 5"
  }
}
set west_left [$core xMin]
set west_right [tcl::mathfunc::max {*}[dict get $spans west]]
set east_left [tcl::mathfunc::min {*}[dict get $spans east]]
set east_right [$core xMax]
set west_stack [lsort -integer -index 0 [dict get $stacks west]]
set east_stack [lsort -integer -index 0 [dict get $stacks east]]
if {[lmap item $west_stack {lrange $item 0 1}] ne [lmap item $east_stack {lrange $item 0 1}]} {
  error "the west and east SRAM columns do not stand level"
}
if {[lindex $west_stack 0 0] != [$core yMin]} {
  error "the SRAM columns start at y [um [lindex $west_stack 0 0]] um, off the south core edge"
}
foreach lower [lrange $west_stack 0 end-1] upper [lrange $west_stack 1 end] {
  if {[lindex $upper 0] <= [lindex $lower 1]} {
    error "SRAMs [lindex $lower 2] and [lindex $upper 2] leave no gap between them"
  }
}
set edges [lmap item $west_stack {lrange $item 0 1}]
set column_top [lindex $edges end 1]
if {$column_top + $descriptor_strip > [$core yMax] || $west_right >= $east_left} {
  error "the SRAM columns leave no room for the centre or the descriptor strips"
}

# regions, each a box less the boxes of other regions inside it
set strip_top [expr {$column_top + $descriptor_strip}]
set strips {}
set regions [dict create]
dict set regions centre [list [list $west_right [$core yMin] $east_left $column_top] {}]
foreach side {west east} left [list $west_left $east_left] right [list $west_right $east_right] {
  foreach number {0 1} lower {0 2} {
    set bottom [lindex $edges $lower 1]
    set top [lindex $edges [expr {$lower + 1}] 0]
    dict set regions channel_${side}_$number [list [list $left $bottom $right $top] {}]
  }
}
foreach side {west east} left [list $west_left $east_left] right [list $west_right $east_right] {
  set box [list $left $column_top $right $strip_top]
  dict set regions descriptor_$side [list $box {}]
  lappend strips $box
}
dict set regions north_band [list [list [$core xMin] $column_top [$core xMax] [$core yMax]] $strips]
dict set regions core [list $core_box {}]

# row area, less hard placement blockages and SRAM footprints
set blockers [lmap inst $srams {box_of [$inst getBBox]}]
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {[$blockage isSoft] || ($density > 0 && $density < 100)} continue
  lappend blockers [box_of [$blockage getBBox]]
}
set rows [lmap row [$block getRows] {box_of [$row getBBox]}]
dict for {name region} $regions {
  lassign $region box holes
  lassign $box x0 y0 x1 y1
  set area 0
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set part [list [expr {max($rx0, $x0)}] [expr {max($ry0, $y0)}] [expr {min($rx1, $x1)}] [expr {min($ry1, $y1)}]]
    incr area [free_area $part [concat $holes $blockers]]
  }
  if {$area <= 0} {
    error "region $name at [lmap value $box {um $value}] um holds no row area"
  }
  dict set row_area $name [expr {double($area) / $dbu / $dbu}]
  dict set cell_area $name 0.0
  dict set cell_count $name 0
  dict set flop_count $name 0
}

# standard cells by the region that holds their centre
set kinds [dict create]
set unplaced {}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $kinds $master_name]} {
    set kind cell
    if {![$master isCore] || [$master isBlock]} {
      set kind none
    } elseif {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp -nocase {fill|decap|tap} $master_name]} {
      set kind none
    } elseif {[string match sg13g2_*df* $master_name] || [$master isSequential]} {
      set kind flop
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set kinds $master_name [list $kind $area]
  }
  lassign [dict get $kinds $master_name] kind area
  if {$kind eq "none"} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set found 0
  dict for {name region} $regions {
    if {![in_region $x $y $region]} continue
    dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
    dict incr cell_count $name
    if {$kind eq "flop"} {
      dict incr flop_count $name
    }
    if {$name ne "core"} {
      incr found
    }
  }
  if {!$found} {
    incr outside
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] standard cells are not placed, among them [lrange $unplaced 0 2]"
}

# global-route usage per region and layer
set layers {Metal2 Metal3 Metal4 Metal5}
set congestion [expr {[info exists ::env(CONGESTION)] && [string is true -strict $::env(CONGESTION)]}]
if {$congestion} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "$::env(INPUT_DB) holds no global routing grid"
  }
  set die [$block getDieArea]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set centres_x [lmap left $grid_x right [concat [lrange $grid_x 1 end] [$die xMax]] {expr {($left + $right) / 2.0}}]
  set centres_y [lmap bottom $grid_y top [concat [lrange $grid_y 1 end] [$die yMax]] {expr {($bottom + $top) / 2.0}}]

  # gcells of each region, as pairs of grid indexes
  dict for {name region} $regions {
    set cells {}
    set column 0
    foreach x $centres_x {
      set row 0
      foreach y $centres_y {
        if {[in_region $x $y $region]} {
          lappend cells $column $row
        }
        incr row
      }
      incr column
    }
    if {![llength $cells]} {
      error "region $name holds no global routing cell"
    }
    dict set gcells $name $cells
  }

  # The grid's usage counts the tracks that blockages and the layer adjustments take, so a cell reads full over a
  # macro's obstruction and an empty one starts at its adjustment.
  set total_usage 0.0
  foreach layer_name $layers {
    set layer [[$block getTech] findLayer $layer_name]
    dict for {name cells} $gcells {
      set sum 0.0
      set counted 0
      set peak 0.0
      set overflow 0
      foreach {column row} $cells {
        set capacity [$grid getCapacity $layer $column $row]
        set usage [$grid getUsage $layer $column $row]
        set total_usage [expr {$total_usage + $usage}]
        if {$usage > $capacity} {
          incr overflow
        }
        if {$capacity <= 0} continue
        set ratio [expr {100.0 * $usage / $capacity}]
        set sum [expr {$sum + $ratio}]
        set peak [expr {max($peak, $ratio)}]
        incr counted
      }
      if {!$counted} {
        error "region $name has no routing capacity on $layer_name"
      }
      dict set usage_table $name $layer_name [list [format %.1f [expr {$sum / $counted}]] [format %.1f $peak] $overflow]
    }
  }
  if {$total_usage <= 0} {
    error "the global routing grid of $::env(INPUT_DB) has no usage on $layers"
  }
}

# table
set header {region x0_um y0_um x1_um y1_um row_area_um2 cell_area_um2 density_pct cells flops}
if {$congestion} {
  foreach layer_name $layers {
    set short [string map {Metal m} $layer_name]
    lappend header ${short}_mean_pct ${short}_max_pct ${short}_overflow
  }
}
set table [list $header]
dict for {name region} $regions {
  set line [list $name {*}[lmap value [lindex $region 0] {um $value}] \
    [format %.0f [dict get $row_area $name]] [format %.0f [dict get $cell_area $name]] \
    [format %.1f [expr {100.0 * [dict get $cell_area $name] / [dict get $row_area $name]}]] \
    [dict get $cell_count $name] [dict get $flop_count $name]]
  if {$congestion} {
    foreach layer_name $layers {
      lappend line {*}[dict get $usage_table $name $layer_name]
    }
  }
  lappend table $line
}

set out [open $::env(OUTPUT).part w]
foreach line $table {
  puts $out [join $line \t]
}
close $out
file rename -force $::env(OUTPUT).part $::env(OUTPUT)

# The printed copy splits the usage columns off into a second table, so that each stays narrow enough to read.
proc print_table {lines} {
  set widths {}
  foreach line $lines {
    set index 0
    foreach value $line {
      set width [string length $value]
      if {$index >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $index]} {
        lset widths $index $width
      }
      incr index
    }
  }
  foreach line $lines {
    set cells [lmap value $line width $widths {
      if {[string is double -strict $value]} {format %*s $width $value} else {format %-*s $width $value}
    }]
    puts [string trimright [join $cells "  "]]
  }
}

puts "regions of $::env(INPUT_DB)"
print_table [lmap line $table {lrange $line 0 9}]
puts "standard cells with their centre in no region: $outside"
if {$congestion} {
  puts ""
  puts "global-route usage over capacity per region"
  print_table [lmap line $table {concat [lrange $line 0 0] [lrange $line 10 end]}]
}
