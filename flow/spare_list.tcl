read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# spare cells by name, with the nets on their inputs (a tie cell gives the net it drives)
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set group -
  regexp {^spare_(g\d+)_} $name -> group
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend nets [expr {$net eq "NULL" ? "open" : [$net getName]}]
    }
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name [[$inst getMaster] getName] $group [expr {double($x) / $scale}] \
    [expr {double($y) / $scale}] [$inst getOrient] [join [lsort -unique $nets] ,]]
}
if {![llength $rows]} {
  error "no spare cells (instances named spare_*) in $::env(INPUT_DB)"
}

set out [open $::env(OUTPUT) w]
puts $out [format "%-28s %-18s %-5s %9s %9s %-6s %s" instance master group x_um y_um orient tie_net]
foreach row [lsort -index 0 $rows] {
  puts $out [format "%-28s %-18s %-5s %9.3f %9.3f %-6s %s" {*}$row]
}
close $out

set groups [llength [lsort -unique [lmap row $rows { lindex $row 2 }]]]
set masters [dict create]
foreach row $rows {
  dict incr masters [lindex $row 1]
}
set mix [join [lmap {master count} $masters { list $master $count }] {, }]
puts "spare list: [llength $rows] cells in $groups groups, $mix"
