# compact derivative: release 2.1's design in a 3:2 outline 10% smaller, read after flow/settings.tcl

# floorplan targets
# The die is the widest 3:2 outline of 341 rows within 2,838,000 um2. Its core starts at about 58% utilization,
# which replaces the 52% of the full-size outline for this layout only.
set die_size {2067.84 1372.14}
set core_utilization 58

# The rows left above and between the SRAM columns give a north band of 404 um and a centre of 581.5 um, and the
# guards follow from the logic and through wiring that the floorplan chapter counts there.
set band_min 400.0
set centre_min 570.0

# The DFI pins keep their order at 4.32 um, so that the write data row ends 36 um inside the centre's west edge.
set dfi_pitch 4.32

# detailed placement
# Seven grid columns of spare groups keep their pitch close to the full-size layout's (284 x 215 um against
# 262 x 228 um), so a fix reaches a spare about as far as it does there.
set spare_columns 7

# clock tree and hold
# The SRAM inputs' hold binds at the slow corner. Sign-off read them 0.1 ns better than the flow's margin of 0.1 ns
# on release 2.1's layout, so the derivative pads them to 0.05 ns.
set hold_margin 0.05

# Paths that keep more than 0.9 ns of setup on the built tree give the rest to area, since the derivative's cells
# otherwise end above the area goal. Routed, they lose about 0.8 ns of it, as the scheduler loop does.
set recover_area_margin 0.9

# routing ECO
# Sign-off's DRC found a Metal2 notch of 0.205 um between the wires of one shared tie net on two pins of core 0's
# upper SRAM (A_BIST_ADDR[2] and [7], at 417.9, 258.8 um). Its tie cell moves five sites east into the place of a
# hold buffer, which moves seven sites east into fill, and both are routed again.
set route_eco_moves {
  {hold11631 sg13g2_buf_2 net11032 X 420.48 249.48 7}
  {u_core0_write_sram_high.u_macro_2690 sg13g2_tielo net2691 L_LO 418.56 249.48 5}
}
