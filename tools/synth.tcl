set design $::env(DESIGN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set reports $::env(REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# slow corner, the SRAM's view last because the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
if {$::env(QUEUE_DEPTH) == 64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
}

# wire estimate from the layers, not the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# scan flops and clock gates are placed by the flow and the wrappers, delay cells only by hold repair
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dl* sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_decap_* sg13g2_fill_*}

# registers pair by name and polarity with the RTL for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $design -parameter READ_BUFFER_DEPTH=$::env(READ_BUFFER_DEPTH) -define DMC_QUEUE_DEPTH=$::env(QUEUE_DEPTH) \
  {*}$::env(RTL_FILES)
link_design $design
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $::env(STAGES)

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_timing.rpt
report_wns > $reports/synth_wns.rpt
report_tns >> $reports/synth_wns.rpt

write_netlist $::env(OUTPUT)
