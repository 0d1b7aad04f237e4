read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# signal pins by edge
set found {north {} east {} south {} west {}}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set boxes {}
  foreach pin [$term getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } else {
    error "$name is on no edge of the die"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  dict lappend found $edge [list $name $edge [[$box getTechLayer] getName] $x $y]
}

# west to east along north and south, south to north along east and west
set out [open $::env(OUTPUT) w]
puts $out [format "%-24s %-5s %-9s %9s %9s" pin edge layer x_um y_um]
dict for {edge pins} $found {
  set along [expr {$edge in {north south} ? 3 : 4}]
  foreach row [lsort -real -index $along $pins] {
    puts $out [format "%-24s %-5s %-9s %9.3f %9.3f" {*}$row]
  }
}
close $out

set total [tcl::mathop::+ {*}[lmap {edge pins} $found { llength $pins }]]
puts "pin order: $total signal pins, [join [lmap {edge pins} $found { list $edge [llength $pins] }] {, }]"
