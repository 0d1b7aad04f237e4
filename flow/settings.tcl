# routing
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set signal_rc_layer Metal3
set clock_rc_layer Metal4

# cells kept out of repair
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlhq_1 sg13g2_dlhr_1
  sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_*}

# floorplan targets
set core_utilization 53
set core_margin 40
set core_aspect 1.5
set sram_channel 80.0
set sram_back_gap 20.0
set sram_halo {4.8 3.78}

# scan
set scan_chains 16
set scan_chain_length 650
set scan_band 40

# global placement
set place_density 0.60
set place_pad_global 1

# detailed placement and first repair
set max_displacement 200
set max_fanout 8
set slew_margin 10
set cap_margin 10
set setup_margin 0.0
set max_utilization 80
set reset_buffer sg13g2_buf_4

# port buffers and clock tree
set port_buffer sg13g2_buf_4
set max_wire_length 1000
set cts_cluster_size 8
set cts_max_skew 0.3
set cts_ndr root_only
set hold_margin 0.1
set hold_margin_fast 0.05

# global routing, capacity kept back per layer
set route_adjustments {Metal1 0.15 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# detailed routing and fill
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4}
set route_bottom Metal1
set route_top Metal5

# sign-off extraction rules, and the slacks under which an ECO round repairs
# The setup margin stands in for the wire parasitics about 11% above nominal with which sign-off times the slow corner.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco_hold_floor 0.0
set eco_setup_margin 0.3
# sign-off extracts the slow corner with 12% more capacitance than these rules give, so every ECO round repairs
# capacitance with 15% of margin
set eco_cap_margin 15
