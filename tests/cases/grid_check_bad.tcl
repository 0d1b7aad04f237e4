# deliberately bad grid for checks/grid_check.tcl: a vertical VDD stripe on Metal3, a layer that the grid must leave
# to signals

set core [$block getCoreArea]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
odb::dbSBox_create $swire [[$block getTech] findLayer Metal3] $x [$core yMin] [expr {$x + 2000}] [$core yMax] STRIPE
