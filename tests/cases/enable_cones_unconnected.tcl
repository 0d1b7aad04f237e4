# the first enable gate outside u_clocks, its GATE pin taken off its net
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_clocks.* [$inst getName]]} continue
  [$inst findITerm GATE] disconnect
  puts "case: GATE of [$inst getName] disconnected"
  break
}
