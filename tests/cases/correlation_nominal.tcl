# the flow's former extraction: nominal capacitance at every corner
set rc_scale {slow 1.0 fast 1.0}
