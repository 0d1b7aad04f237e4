# The census also reads the databases of other releases, whose names the constraints of this tree may miss, so the
# constraints' misses are collected rather than stopping the dump.
if {[info exists ::env(TIMED)] && $::env(TIMED)} {
  set ::clock_tree_built 1
  set ::collect_unmatched 1
  source flow/setup.tcl
  set_propagated_clock [all_clocks]
} else {
  read_db $::env(INPUT_DB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(OUTPUT_PREFIX)

# cells, fill left out
set cells [open $prefix.cells.tsv.part w]
set pins [open $prefix.pins.tsv.part w]
puts $cells [join {instance master area_um2 x_um y_um status block} \t]
puts $pins [join {kind instance pin net direction} \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  set x [format %.3f [expr {double($x) / $dbu}]]
  set y [format %.3f [expr {double($y) / $dbu}]]
  puts $cells [join [list [$inst getName] [$master getName] [format %.4f $area] $x $y [$inst getPlacementStatus] \
    [$master isBlock]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $pins [join [list cell [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]] \t]
  }
}

# ports
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $pins [join [list port {} [$term getName] [$net getName] [$term getIoType]] \t]
}
close $cells
close $pins

# clocks at register clock pins and clock gate outputs
if {[info exists ::env(TIMED)] && $::env(TIMED)} {
  set clocks [open $prefix.clocks.tsv.part w]
  puts $clocks [join {instance pin clocks} \t]
  set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *]
  foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $gates -filter "direction == output"]] {
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    puts $clocks [join [list [get_full_name [$pin instance]] [get_property $pin lib_pin_name] [lsort $names]] \t]
  }
  close $clocks
  puts "constraints that name nothing here: [llength $::sdc_unmatched]"
  foreach line $::sdc_unmatched {
    puts "  $line"
  }
  file rename -force $prefix.clocks.tsv.part $prefix.clocks.tsv
}

file rename -force $prefix.cells.tsv.part $prefix.cells.tsv
file rename -force $prefix.pins.tsv.part $prefix.pins.tsv
