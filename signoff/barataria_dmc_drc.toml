# the kit's extra DRC rules on the default layout, run once outside the release run, which leaves them out for a block
# of over 10,000 cells
include = ["signoff/barataria_dmc.limits.toml"]
design = "design.json"

[vars]
build = "build/barataria_dmc"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[decks]
extra_rules = true
