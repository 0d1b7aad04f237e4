set design $::env(DESIGN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $::env(BLOCK_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(BLOCK_LEF) holds no macro $design"
}

# signal pins by port, bits gathered into buses
set bits {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set bit ""
  regexp {^(.+)\[(\d+)\]$} $name -> name bit
  dict lappend bits $name $bit
  dict set directions $name [string tolower [$mterm getIoType]]
}

set out [open $::env(OUTPUT) w]
puts $out "module trial_top ([join [dict keys $bits] {, }]);"
dict for {name indices} $bits {
  if {[lindex $indices 0] eq ""} {
    puts $out "  [dict get $directions $name] $name;"
  } else {
    puts $out "  [dict get $directions $name] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
  }
}
puts $out ""
puts $out "  $design u_dmc ("
puts $out [join [lmap name [dict keys $bits] { format "    .%s(%s)" $name $name }] ",\n"]
puts $out "  );"
puts $out "endmodule"
close $out
puts "trial top netlist: [dict size $bits] ports, [llength [concat {*}[dict values $bits]]] bits"
