# spare cells
set spare_mix {
  sg13g2_sdfrbpq_1 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 1
  sg13g2_inv_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
  sg13g2_a21o_1 1
  sg13g2_buf_2 1
  sg13g2_buf_4 1
}
set spare_tie_loads 8
set spare_clearance 20.0
set spare_row_length 40.0
set spare_footprint {55.0 15.0}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAMs and blockages with a clearance, and the core edge, are kept out of a group's footprint
set clearance [expr {round($spare_clearance * $dbu)}]
lassign [lmap size $spare_footprint { expr {round($size * $dbu)} }] footprint_x footprint_y
set keep_outs {}
foreach box [concat [lmap inst [$block getInsts] { expr {[$inst isBlock] ? [$inst getBBox] : [continue]} }] \
  [lmap blockage [$block getBlockages] { $blockage getBBox }]] {
  lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

proc kept_out {x y} {
  global core clearance footprint_x footprint_y keep_outs
  set x1 [expr {$x + $footprint_x}]
  set y1 [expr {$y + $footprint_y}]
  if {$x < [$core xMin] + $clearance || $y < [$core yMin] + $clearance || $x1 > [$core xMax] - $clearance ||
      $y1 > [$core yMax] - $clearance} {
    return 1
  }
  foreach area $keep_outs {
    lassign $area left bottom right top
    if {$x1 > $left && $x < $right && $y1 > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# nearest free point on rings of 10 um
proc free_point {x y} {
  for {set ring 0} {$ring <= 100} {incr ring} {
    for {set turn 0} {$turn < 16} {incr turn} {
      set px [expr {round($x + $ring * 10 * $::dbu * cos($turn * acos(-1) / 8))}]
      set py [expr {round($y + $ring * 10 * $::dbu * sin($turn * acos(-1) / 8))}]
      if {![kept_out $px $py]} {
        return [list $px $py]
      }
    }
  }
  error "no free place for spare cells near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
}

# group anchors, one at the register centroid of each top-level unit, then a grid over the free core
set anchors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^([^.\\]+)[.\\]} [$inst getName] -> unit]} continue
  lassign [$inst getLocation] x y
  dict lappend unit_x $unit $x
  dict lappend unit_y $unit $y
}
foreach unit [lsort [dict keys $unit_x]] {
  set xs [dict get $unit_x $unit]
  set ys [dict get $unit_y $unit]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lappend anchors [list $unit {*}[free_point $x $y]]
}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows)}]
    if {![kept_out $x $y]} {
      lappend anchors [list grid $x $y]
    }
  }
}

# one group: the mix in rows from its anchor, inputs on tie cells of its own
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_length [expr {round($spare_row_length * $dbu)}]
set db [ord::get_db]

proc place_spare {inst x0 y0} {
  global cursor_x cursor_y row_length row_height
  $inst setLocation [expr {$x0 + $cursor_x}] [expr {$y0 + $cursor_y}]
  $inst setPlacementStatus PLACED
  incr cursor_x [[$inst getMaster] getWidth]
  if {$cursor_x > $row_length} {
    set cursor_x 0
    incr cursor_y $row_height
  }
}

set report [open $reports/spare_groups.rpt w]
puts $report [format "%-5s %-16s %9s %9s %6s %5s" group near x_um y_um cells ties]
set group 0
set spare_gates {}
foreach anchor $anchors {
  lassign $anchor near x0 y0
  set prefix [format "spare_g%02d" $group]
  set cursor_x 0
  set cursor_y 0
  set inputs {}
  set cells 0
  foreach {master count} $spare_mix {
    set kind [regsub {^sg13g2_} $master {}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
      place_spare $inst $x0 $y0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {![[$inst getMaster] isSequential]} {
        lappend spare_gates [$inst getName]
      }
      incr cells
    }
  }
  # RESET_B is tied low with the rest, so a spare flop holds 0 and a netlist simulation sees no X from it. A fix
  # moves it onto the reset of its domain.
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo_$ties]
    place_spare $tie $x0 $y0
    set net [odb::dbNet_create $block ${prefix}_low_$ties]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend spare_gates [$tie getName]
    incr ties
  }
  puts $report [format "%-5s %-16s %9.1f %9.1f %6d %5d" [format g%02d $group] $near \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $cells $ties]
  incr group
}
close $report

# Repair keeps off the gates, ties and tie nets. The flops are left free, because a dont_touch flop can stop the
# clock tree builder. Their tied clock keeps them out of the tree and off every timed path, so repair has no reason
# to change them.
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets spare_*]
set spare_cells [llength [get_cells spare_*]]
puts "spare cells: $spare_cells in $group groups, [expr {$spare_cells - [llength $spare_gates]}] flops left free"
