# release 3.1: the reset value of T_REFI made 682 by a metal-only ECO on the compact derivative's layout, signed off against the
# patched RTL and bench and against the released layout, which is its frozen start
include = ["signoff/barataria_dmc.limits.toml", "signoff/barataria_dmc_layout.toml", "signoff/barataria_dmc_goals.toml",
  "signoff/barataria_dmc_compact_goals.toml"]
design = "$build/src/design.json"

[vars]
build = "build/barataria_dmc_compact_refresh"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# data nets held to a fifth of the clk_ck period, rounded down, in every mode's constraints
[timing]
max_slew_ns = 1.0

# metal only: the released layout, byte for byte release 3.0's, is the start; its cells, fill included, its ports,
# pins and outline stay, and the supply grid's upper layers are not touched
[frozen]
start = "build/barataria_dmc_compact/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# a metal-only change: every cell of the released layout stays where it is, at its size
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets whose pins the ECO changed and the neighbours that the router moved to clear spacing with the new wires, as
# the recording run counted them
[[goal]]
figure = "nets_rerouted"
max = 132
