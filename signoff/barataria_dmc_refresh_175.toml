# timing of release 3.1's ECO on release 2.1's layout at the 175 MHz grade: the constraints with clk_ck_period set to 5.714 ns
include = ["signoff/barataria_dmc.limits.toml", "signoff/barataria_dmc_layout.toml"]
design = "$build/src/design.json"

[vars]
build = "build/barataria_dmc_refresh"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_ck_period = "5.714" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { clk_ck_period = "5.714" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { clk_ck_period = "5.714" }

# data nets held to a fifth of the clk_ck period, rounded down, in every mode's constraints
[timing]
max_slew_ns = 1.1
