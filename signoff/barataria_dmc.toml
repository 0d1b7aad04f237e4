include = ["signoff/barataria_dmc.limits.toml", "signoff/barataria_dmc_layout.toml"]
design = "design.json"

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

# the 200 MHz grade: the limits allow clk_ck periods up to 5.714 ns, and this release is built and signed off at 5.0
[[goal]]
figure = "period_clk_ck_ns"
max = 5.0
