# deep-queue derivative: 64 descriptors per bank in 512x32 descriptor SRAMs, in release 2.1's outline and pins,
# built with VARIANT=deep
include = ["signoff/barataria_dmc.limits.toml", "signoff/barataria_dmc_layout.toml"]
design = "design_deep.json"

[vars]
build = "build/barataria_dmc_deep"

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

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[goal]]
figure = "period_clk_ck_ns"
max = 5.0

[[goal]]
figure = "power_mw"
max = 31.0

# release 2.1's 727,680 um2, about 6,700 for the deeper queue, 3,900 for a changed floorplan and 0.5% in reserve
[[goal]]
figure = "cell_area_um2"
max = 742000
