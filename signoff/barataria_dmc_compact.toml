# compact derivative: release 2.1's design in a 3:2 outline 10% smaller, built with VARIANT=compact
include = ["signoff/barataria_dmc.limits.toml", "signoff/barataria_dmc_compact_layout.toml"]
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

# the second SoC's slot: 10% below release 2.1's die of 3,154,095 um2
[[goal]]
figure = "die_area_um2"
max = 2838000

# the 200 MHz grade, as release 2.1
[[goal]]
figure = "period_clk_ck_ns"
max = 5.0

# release 2.1's power and standard-cell goals, which the smaller outline must keep
[[goal]]
figure = "power_mw"
max = 31.0

[[goal]]
figure = "cell_area_um2"
max = 730000
