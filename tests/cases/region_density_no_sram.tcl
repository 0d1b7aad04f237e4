# bad input for flow/region_density.tcl: the highest SRAM of the east column is taken out, so the database holds
# nine SRAMs and the east column four

set block [ord::get_db_block]
set highest ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$highest eq "" || [$box yMax] + [$box xMax] > [[$highest getBBox] yMax] + [[$highest getBBox] xMax]} {
    set highest $inst
  }
}

# the SRAM's nets are kept from edits, which would stop the destroy
foreach iterm [$highest getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
$highest setDoNotTouch 0
odb::dbInst_destroy $highest
