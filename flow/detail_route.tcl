source flow/setup.tcl

set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

# fill cells go in ahead of the router; decap cells are left out because they break Metal1 spacing here
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/detail_route_placement.rpt

detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -output_drc $reports/detail_route_drc.rpt

write_db $::env(OUTPUT_DB)
