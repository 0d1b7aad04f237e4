set ::clock_tree_built 1
source flow/setup.tcl

set reports $::env(REPORTS)
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]

# capacity kept back on each layer for the detailed router
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# repair on the global routes, then route the touched nets again
estimate_parasitics -global_routing
source flow/report_timing.tcl
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization \
  {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options
puts "hold buffers added: [expr {[llength [get_cells *]] - $cells_before}]"
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repair.rpt

# antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose -report_file_name $reports/global_route_placement.rpt
global_connect

set ::env(STAGE) global_route_repaired
estimate_parasitics -global_routing
source flow/report_timing.tcl
source flow/report_clocks.tcl

write_db $::env(OUTPUT_DB)
