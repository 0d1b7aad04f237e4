import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist"]
if os.environ["QUEUE_DEPTH"] == "64":
    srams.append("RM_IHPSG13_2P_512x32_c2_bm_bist")
design_def = globals().get("def_file") or sys.argv[1]
output = globals().get("gds_file") or sys.argv[2]
top = globals().get("top_cell") or "barataria_dmc"

# cell layouts, the kit's own
cell_layouts = []
for gds in [f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"] + [
        f"{kit}/libs.ref/sg13g2_sram/gds/{sram}.gds" for sram in srams]:
    layout = db.Layout()
    layout.read(gds)
    cell_layouts.append(layout)

# wires, vias and pins from the DEF, through the kit's stream map
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
lefdef.lef_files = [f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
                    f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [
                   f"{kit}/libs.ref/sg13g2_sram/lef/{sram}.lef" for sram in srams]
lefdef.read_lef_with_def = False
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2
lefdef.dbu = 0.001

layout = db.Layout()
layout.read(design_def, options)

# every master must come from the kit's GDS, never from its LEF abstract
def fail(message):
    print(f"error: {message}")
    sys.exit(1)


tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"expected the one top cell {top}, found {tops}")

missing = set()
for index in layout.top_cell().each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        missing.add(cell.name)
if missing:
    fail(f"masters without a layout: {' '.join(sorted(missing)[:20])}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(output, save)
print(f"wrote {output}: {layout.cells()} cells, top {top}")
