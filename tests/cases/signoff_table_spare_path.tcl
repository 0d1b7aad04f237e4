# used spare flip-flop for checks/signoff_table.tcl: spare_g07_sdfrbpq_1_0 clocked from the leaf net of a clk_h
# register of u_port0, with its D pin on the output of a clk_q register of u_port0 and 15 ns of wire delay annotated
# on that arc, more than a clk_h period, so that the new clk_q to clk_h path misses setup

proc unit_register {clock unit} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set clocks [lmap found [get_property $pin clocks] { get_name $found }]
    if {[string match $unit.* [get_full_name $pin]] && $clocks eq $clock} { return $pin }
  }
  error "no $clock register in $unit"
}

set leaf [get_full_name [get_nets -of_objects [unit_register clk_h u_port0]]]
set output [lindex [get_pins -of_objects [[unit_register clk_q u_port0] instance] -filter "direction == output"] 0]
set data [get_full_name [get_nets -of_objects $output]]

# the flow leaves the spare tie nets dont_touch, which forbids the disconnect
set spare [$block findInst spare_g07_sdfrbpq_1_0]
[[$spare findITerm CLK] getNet] setDoNotTouch 0
foreach {pin net} [list CLK $leaf D $data] {
  set iterm [$spare findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net]
}

set_assigned_delay -net -from $output -to [get_pins spare_g07_sdfrbpq_1_0/D] 15.0
