# deliberately bad layout for checks/flow_check.tcl: a cell without its VDD, a cell on top of an SRAM and an SRAM
# moved off the manufacturing grid

set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set sram $inst
    break
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {$moved == 0} {
    [$inst findITerm VDD] disconnect
  } else {
    set box [$sram getBBox]
    $inst setLocation [expr {[$box xMin] + 2000}] [expr {[$box yMin] + 2000}]
    break
  }
  incr moved
}

lassign [$sram getLocation] x y
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + 1}] $y
$sram setPlacementStatus $status
