set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  error "unknown corner '$corner'"
}
lassign [dict get $corner_views $corner] cell_view sram_view

source flow/settings.tcl
source flow/parasitics.tcl
if {[info exists ::env(SETTINGS_CASE)] && $::env(SETTINGS_CASE) ne ""} {
  source $::env(SETTINGS_CASE)
}

# one corner in this session
read_liberty $cell_views/$cell_view.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# parasitics: a given SPEF, else extraction of the routed wires, else an estimate from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics_source signoff
  set parasitics "from sign-off's extraction, read from [file tail $::env(SPEF)]"
} elseif {$routed} {
  extract_for_timing $::env(SCRATCH)/[file rootname [file tail $::env(INPUT_DB)]]_$corner.spef $corner
  set parasitics_source extracted
  set parasitics "extracted from the routed wires, capacitance scaled by [dict get $rc_scale $corner]"
} else {
  set_wire_rc -signal -layer $signal_rc_layer
  set_wire_rc -clock -layer $clock_rc_layer
  estimate_parasitics -placement
  set parasitics_source estimated
  set parasitics "estimated from placement (no routed wires)"
}

# port budgets count from the built tree's mean arrival, which the constraints find on the parasitics read above
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# an extraction must reach every driver that has a load. The placement estimate leaves some nets out, among them
# those of tie cells, and the count is given with the figures.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no parasitic annotation report: $annotation"
}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
  lappend bare $name
}
if {[llength $bare] && $parasitics_source eq "estimated"} {
  append parasitics ", [llength $bare] loaded drivers without an estimate"
} elseif {[llength $bare]} {
  error "[llength $bare] loaded drivers without parasitics, [lrange $bare 0 4]"
}
