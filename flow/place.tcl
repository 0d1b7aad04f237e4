source flow/setup.tcl

set reports $::env(REPORTS)
set stage $::env(STAGE)
set_thread_count $::env(THREADS)

if {$stage eq "global_place"} {
  global_placement -density $place_density -pad_left $place_pad_global -pad_right $place_pad_global
  estimate_parasitics -placement
  report_design_area > $reports/global_place_area.rpt
  write_db $::env(OUTPUT_DB)
  exit
}

# electrical repair, legalisation
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization \
  {*}$repair_design_options
detailed_placement -max_displacement $max_displacement
optimize_mirroring

# first setup repair, hold repair waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement -max_displacement $max_displacement
global_connect
check_placement -verbose -report_file_name $reports/detail_place_placement.rpt

# placed timing, ideal clocks
estimate_parasitics -placement
source flow/report_timing.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(BUILD)/placed.def
