# used spare flip-flop for checks/flow_check.tcl: the clock pin of spare_g07_sdfrbpq_1_0 taken off its tie net and
# put on the output net of a clk_q register of u_port0, which carries data and no clock

set registers [lmap cell [all_registers -clock [get_clocks clk_q] -cells] {
  expr {[string match u_port0.* [get_full_name $cell]] ? $cell : [continue]}
}]
set output [lindex [get_pins -of_objects [lindex $registers 0] -filter "direction == output"] 0]
set data [$block findNet [get_full_name [get_nets -of_objects $output]]]

# the flow leaves the spare tie nets dont_touch, which forbids the disconnect
set clock_pin [[$block findInst spare_g07_sdfrbpq_1_0] findITerm CLK]
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $data
