# deliberately bad netlist for checks/scan_check_tb.sv: the scan data pins of the 100th and 200th flip-flops of
# chain 5 trade nets, which cuts 100 flip-flops out of the chain into a loop of their own

set block [ord::get_db_block]

proc next_scan_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    if {[regexp {^sg13g2_(buf|dlygate|inv)} [[[$iterm getInst] getMaster] getName]]} {
      set output "NULL"
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal]} { set output [$pin getNet] }
      }
      if {$output ne "NULL"} {
        set found [next_scan_pin $output]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

set net [[$block findBTerm "scan_in\[5\]"] getNet]
set pins {}
for {set position 1} {$position <= 200} {incr position} {
  set pin [next_scan_pin $net]
  if {$pin eq ""} { error "chain 5 ends after [expr {$position - 1}] flip-flops" }
  if {$position in {100 200}} { lappend pins $pin }
  set net [[[$pin getInst] findITerm Q] getNet]
}

lassign $pins first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
