set ::clock_tree_built 1
source flow/setup.tcl

set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]
set output $::env(OUTPUT)

switch $::env(VIEW) {
  spef {
    extract_for_timing $output $corner
  }
  liberty {
    read_spef $::env(SPEF)
    constrain_on_parasitics
    write_timing_model -library_name ${design}_$::env(VIEW_MODE)_$corner $output
    write_sdc -map_hpins $::env(SDC_OUTPUT)
  }
  abstract {
    write_abstract_lef $output
  }
  netlist {
    write_verilog $output
  }
  default {
    error "unknown view '$::env(VIEW)'"
  }
}
