# deliberately bad clock tree for checks/clock_tree_check.tcl: 2 ns of wire delay annotated on the leaf net of one
# clk_q register, as a branch routed far out of its way would give

set sink [lindex [all_registers -clock [get_clocks clk_q] -clock_pins] 0]
set leaf [get_nets -of_objects $sink]
set driver [get_pins -of_objects $leaf -filter "direction == output"]
foreach load [get_pins -of_objects $leaf -filter "direction == input"] {
  set_assigned_delay -net -from $driver -to $load 2.0
}
