set ::clock_tree_built 1
source flow/setup.tcl

set views $::env(VIEWS)
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]

# one Liberty view for each mode and corner, each from a session of its own
if {[info exists ::env(VIEW_MODE)]} {
  extract_for_timing $views/parasitics/$::env(VIEW_MODE)_$corner.spef
  set name ${design}_$::env(VIEW_MODE)_$corner
  write_timing_model -library_name $name $views/$name.lib
  exit
}

extract_for_timing $views/$design.spef
write_abstract_lef $views/$design.lef
write_verilog $views/$design.v
write_sdc -map_hpins $views/$design.sdc
