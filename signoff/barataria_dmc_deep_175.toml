# timing of the deep layout at the 175 MHz grade: the constraints with clk_ck_period set to 5.714 ns
include = ["signoff/barataria_dmc.limits.toml", "signoff/barataria_dmc_layout.toml"]
design = "design_deep.json"

[vars]
build = "build/barataria_dmc_deep"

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

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
