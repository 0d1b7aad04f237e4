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

# the spare flip-flops whose clock is still tied, by name, and the count of those in use
proc tied_spare_flops {} {
  set tied [dict create]
  set counted 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {![string match spare_* $name]} continue
    if {[tied_clock $pin]} {
      dict set tied $name 1
    } else {
      incr counted
    }
  }
  return [list $tied $counted]
}
