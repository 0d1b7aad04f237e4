# timing views
# Sign-off times the cells with the flow platform's copy of the kit's Liberty (revision 0.1.3), whose tables differ
# from the kit's own (0.1.4), so the flow reads that copy too.
set cell_views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# SRAM masters
# At a queue depth of 64 the two descriptor SRAMs are 512x32 and the eight write-data SRAMs stay 256x32.
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set descriptor_sram [expr {$::env(QUEUE_DEPTH) == 64 ? "RM_IHPSG13_2P_512x32_c2_bm_bist" : $sram}]
set sram_masters [lsort -unique [list $sram $descriptor_sram]]

# routing
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set signal_rc_layer Metal3
set clock_rc_layer Metal4

# cells kept out of repair
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlhq_1 sg13g2_dlhr_1
  sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_*}

# floorplan targets
# The die is release 1.2's outline, which the top has placed, so the pins keep their places. With release 2.1's
# clock gates the core then starts at about 52% utilization.
set die_size {2172.96 1451.52}
set core_utilization 52
set core_margin 40
set core_aspect 1.5
set sram_channel 80.0
set sram_back_gap 20.0
set sram_halo {4.8 3.78}

# The north band needs about 400 um and the centre about 600 um for the logic that the data flow puts there. The DFI
# pins run from the south centre at this pitch.
set band_min 400.0
set centre_min 600.0
set dfi_pitch 4.8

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
set long_net_span 600
set long_net_buffer sg13g2_buf_8
set sram_tie_span 6.0
set sram_tie_loads 6
set spare_columns 8
set spare_rows 6

# port buffers and clock tree
set port_buffer sg13g2_buf_4
set max_wire_length 1000
set cts_cluster_size 8
set cts_max_skew 0.3
set cts_ndr root_only
# Release 2.1's values ended the default build at 731,047 um2 of standard cells on release 4.0's netlist, over the
# goal of 730,000 with a clock tree 2,553 um2 larger than release 2.1's (r39). It takes the compact derivative's two
# area settings: the SRAM inputs' hold padded to 0.05 ns, and paths that keep more than 0.9 ns of setup on the built
# tree sized down.
set hold_margin 0.05
set recover_area_margin 0.9
set scan_balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set scan_balance_limit 8
set hold_margin_fast 0.05

# global routing, capacity kept back per layer
set route_adjustments {Metal1 0.15 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# detailed routing and fill
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4}
set route_bottom Metal1
set route_top Metal5

# extraction rules and the capacitance scale of each RC corner, as sign-off uses them
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale {slow 1.12 fast 0.88}

# ECO rounds
# Run r09 held the flow's extraction against sign-off's on two routed databases. Per net, the flow read between
# 0.94 and 1.12 times sign-off's wire capacitance on nets over 20 fF, so a round starts and repairs at 90% of the
# capacitance and slew limits.
set eco_cap_margin 10
set eco_slew_margin 10
# Setup read from 10 ps better to 73 ps worse than sign-off. The differences come from nets that the flow reads 1 to
# 3% heavier, 3 ps a stage on a long path and 17 ps on one weak gate's heavy net, and nets read that much lighter
# would gain as much, so setup is repaired below 0.05 ns.
set eco_setup_margin 0.05
# hold read up to 19 ps better than sign-off
set eco_hold_floor 0.03
# Hold repair also sizes drivers down for delay. In the rounds that load the fast corner or another mode, a driver
# whose net reads above this slew keeps its size, because one step down about doubles the slew and must stay under
# 90% of the 1.0 ns limit at the slow corner: 0.45 ns there, and 0.16 ns at the fast corner, where the worst nets read
# 2.7 to 2.8 times faster (r45, r46).
set eco_hold_size_guard {slow 0.45 fast 0.16}

# routing ECO
# Cells moved along their row after the ECO rounds, with the nets on their pins routed again, for faults that only
# sign-off's routing check finds. An entry is {cell master net pin x y sites}: the cell whose pin the marker
# touches, read with its master and origin (um) from the routed database, and a move into free fill beside it,
# negative to the west. The stage stops unless every field matches the layout.
set route_eco_moves {}

# a variant's own settings, read only by its build
if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
  source $::env(VARIANT_SETTINGS)
}
