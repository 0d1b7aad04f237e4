set design $::env(DESIGN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

source flow/settings.tcl
source tools/hooks.tcl

# timing views, the slow corner unless CORNER names the fast one
set corner slow_1p08V_125C
if {[info exists ::env(CORNER)] && $::env(CORNER) eq "fast"} {
  set corner fast_1p32V_m40C
}
read_liberty $cell_views/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_[string map {m40C m55C} $corner].lib
}

# previous stage, or layout views and the netlist
if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
}

# a constraint that names nothing stops the stage, unless a check script collects them
proc read_constraints {} {
  set ::sdc_unmatched {}
  foreach sdc $::env(SDC_FILES) {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    foreach line [regexp -all -inline -line {^.*not found.*$} $messages] {
      lappend ::sdc_unmatched "$sdc: $line"
    }
  }
  if {[llength $::sdc_unmatched] && !([info exists ::collect_unmatched] && $::collect_unmatched)} {
    error "constraints name nothing: [lindex $::sdc_unmatched 0]"
  }
}
read_constraints

# routing layers need the floorplan's tracks
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
set_wire_rc -signal -layer $signal_rc_layer
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use

source flow/parasitics.tcl
