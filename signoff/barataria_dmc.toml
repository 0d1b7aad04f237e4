include = ["signoff/barataria_dmc.limits.toml", "signoff/barataria_dmc_layout.toml", "signoff/barataria_dmc_goals.toml"]
design = "design.json"

[vars]
build = "build/barataria_dmc"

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

