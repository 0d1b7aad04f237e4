# deep-queue derivative: QUEUE_DEPTH 64 in release 2.1's outline and pins, read after flow/settings.tcl

# floorplan targets
# The 512x32 descriptor SRAMs (685.49 x 219.77 um) raise each column from 885 to 967.65 um and the SRAMs to
# 1,071,433 um2, so release 2.1's core starts at about 56% utilization. That replaces the 52% of the default build for
# this layout only.
set core_utilization 56

# The columns leave a north band of 400.7 um, 105 free rows, and a centre of 686.7 um as in release 2.1. The band
# holds the same logic as there, about 0.45 mm2 in 0.83 mm2 of rows, and the centre the same through wiring, so both
# guards stay.
set band_min 400.0
set centre_min 600.0

# The APB and scan pin groups stay centred on release 2.1's band middle, 41 um below the taller band's, where the top
# has placed them. The APB group then starts 55 um above the columns.
set side_pin_centre 1168.185

# clock tree and hold
# The deep layout holds its cell goal with release 2.1's hold margin and no area recovery (736,821 of 742,000 um2 in
# r39), so it keeps the setup and hold margins that they give.
set hold_margin 0.1
set recover_area_margin ""

# routing ECO
set route_eco_moves {}
