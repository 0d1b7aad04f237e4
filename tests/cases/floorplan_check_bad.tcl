# deliberately bad input for checks/floorplan_check.tcl: a utilization target that the floorplan misses, a north band
# guard that the core cannot give, dfi_wrdata[0] moved under the west column, the lowest west SRAM turned to R0, a
# cell moved into an SRAM halo and the fourth scan chain cut after its head

set core_utilization 60
set band_min 2000.0
place_pin -pin_name {dfi_wrdata[0]} -layer Metal4 -location {100.32 0.36} -pin_size {0.2 0.72}

set block [ord::get_db_block]
set lowest ""
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  if {$lowest eq "" || [$box yMin] + [$box xMin] < [[$lowest getBBox] yMin] + [[$lowest getBBox] xMin]} {
    set lowest $inst
  }
}
lassign [$lowest getLocation] x y
$lowest setPlacementStatus PLACED
$lowest setOrient R0
$lowest setLocation $x $y

foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    set box [$lowest getBBox]
    $inst setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 1000}]
    break
  }
}

set head [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$head getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set next [[[$iterm getInst] findITerm Q] getNet]
    foreach load [$next getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} { $load disconnect }
    }
  }
}
