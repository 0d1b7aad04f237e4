set ::clock_tree_built 1
source flow/setup.tcl

set reports $::env(REPORTS)
set build $::env(BUILD)
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose -report_file_name $reports/final_placement.rpt
check_routes $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt

extract_for_timing $build/parasitics/final.spef $corner
constrain_on_parasitics
source flow/report_timing.tcl
source flow/report_clocks.tcl

write_db $::env(OUTPUT_DB)
write_def $build/final.def
write_verilog $build/final.v
