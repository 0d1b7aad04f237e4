set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/settings.tcl

read_liberty $cell_views/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)

# the clock of each scan port's chain end in func, as the block's constraints find it
set out [open $::env(OUTPUT) w]
puts $out "port\tclock"
set count 0
foreach direction {input output} {
  dict for {clock ports} [scan_ports_by_clock $direction] {
    foreach port $ports {
      puts $out "$port\t$clock"
      incr count
    }
  }
}
close $out
if {$count != [llength [get_ports {scan_in* scan_out*}]]} {
  error "scan port clocks: $count of [llength [get_ports {scan_in* scan_out*}]] ports found"
}
puts "scan port clocks: $count ports written to $::env(OUTPUT)"
