include = "signoff/barataria_dmc.limits.toml"
design = "design.json"

[files]
synth = "build/barataria_dmc/synth.v"
def = "build/barataria_dmc/final.def"
gds = "build/barataria_dmc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the layout is made with the kit's own technology and cell LEF, whose TopVia1 rule the power grid uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# fabric_phase comes from the fabric's clk_ck divider logic, like rst_n, and takes rst_n's budget
[[timing.port]]
name = ["fabric_phase"]
modes = ["func"]
input_ns = [0.0, 2.0]

# test ports in func mode, unused by the tester and timed with rst_n's budget against clk_ck
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# functional ports in shift mode, driven and observed by the tester at the scan ports' budget
[[timing.port]]
name = ["core*", "dfi_*", "apb_*", "rst_n", "presetn", "fabric_phase", "clk_ck", "pclk"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "presetn asserts the APB reset asynchronously and is released through the two-stage reset synchroniser in pclk"
