read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# spare cells by name: used once a signal pin has left the group's tie nets, else still spare
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(g\d+)_} $name -> group]} continue
  set master [[$inst getMaster] getName]
  set state [expr {[string match sg13g2_tie* $master] ? "tie" : "spare"}]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {$state eq "tie"} {
      lappend nets [$net getName]
    } elseif {![string match spare_g*_low_* [$net getName]]} {
      set state used
      lappend nets [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name $master $group [expr {double($x) / $scale}] [expr {double($y) / $scale}] $state \
    [join $nets ,]]
}
if {![llength $rows]} {
  error "no spare cells (instances named spare_*) in $::env(INPUT_DB)"
}

set out [open $::env(OUTPUT) w]
puts $out [format "%-28s %-18s %-5s %9s %9s %-5s %s" instance master group x_um y_um state nets]
foreach row [lsort -index 0 $rows] {
  puts $out [format "%-28s %-18s %-5s %9.3f %9.3f %-5s %s" {*}$row]
}
close $out

set counts [dict create]
foreach row $rows {
  dict incr counts [lindex $row 5]
}
puts "spare list: [llength $rows] cells, [join [lmap {state count} $counts { list $count $state }] {, }]"
