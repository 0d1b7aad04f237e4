set ::clock_tree_built 1
source flow/setup.tcl

set reports $::env(REPORTS)
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]
if {[info exists ::env(CORNER)] && $::env(CORNER) eq "fast"} {
  set hold_margin $hold_margin_fast
}

# hold of one mode at one corner, each in a session of its own because corners mix generated clock latencies
estimate_parasitics -placement
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options
puts "hold buffers added: [expr {[llength [get_cells *]] - $cells_before}]"
detailed_placement -max_displacement $max_displacement
check_placement -verbose -report_file_name $reports/$::env(STAGE)_placement.rpt

estimate_parasitics -placement
source flow/report_timing.tcl
source flow/report_clocks.tcl

write_db $::env(OUTPUT_DB)
