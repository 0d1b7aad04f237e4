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
