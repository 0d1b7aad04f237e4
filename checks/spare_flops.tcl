# a clock pin on no net, or on a net that only tie cells drive
proc tied_clock {pin} {
  set inst [$::block findInst [get_full_name [$pin instance]]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  if {$net eq "NULL"} { return 1 }
  if {[llength [$net getBTerms]]} { return 0 }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} { return 0 }
    incr drivers
  }
  return [expr {$drivers > 0}]
}
