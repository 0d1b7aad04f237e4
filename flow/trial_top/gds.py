import os
import re
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
top = globals().get("top_cell") or "trial_top"
block = globals().get("block_cell") or "barataria_dmc"
output = globals().get("gds_file")
block_view = globals().get("block_view") or "layout"

# Every path is made absolute, because the LEF/DEF reader takes relative LEF paths from the DEF's folder and
# then drops the vias that it cannot resolve with a warning only.
design_def = os.path.abspath(globals().get("def_file") or "")
block_gds = os.path.abspath(globals().get("block_gds") or "")
block_lef = os.path.abspath(globals().get("block_lef") or "")
check_def = os.path.abspath(globals().get("check_def") or design_def)
tech_lef = f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
cell_lef = f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
cell_gds = f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

cut_layers = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


for path in (design_def, block_gds, block_lef, check_def):
    if not os.path.isfile(path):
        fail(f"{path} missing")
if not output:
    fail("no gds_file given")
if block_view not in ("layout", "abstract"):
    fail(f"block_view {block_view}: expected layout or abstract")

# masters from their streams, or in the abstract view from their LEF pins and outlines alone
cell_layouts = []
for gds in (block_gds, cell_gds) if block_view == "layout" else ():
    layout = db.Layout()
    layout.read(gds)
    cell_layouts.append(layout)

# top wires, vias, pins and grid from the DEF
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
lefdef.lef_files = [tech_lef, cell_lef, block_lef]
lefdef.read_lef_with_def = False
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2 if block_view == "layout" else 1
lefdef.produce_obstructions = False
lefdef.dbu = 0.001

layout = db.Layout()
layout.read(design_def, options)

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

block_cell = layout.cell(block)
if block_cell is None or block_cell.bbox().empty():
    fail(f"the block cell {block} has no layout")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(f"{output}.part", save)


# via references in the DEF's routing, by cut layer
def via_cut_layers():
    found = {}
    name = None
    with open(tech_lef) as source:
        for line in source:
            words = line.split()
            # the kit's technology LEF writes the keyword as "Via"
            if len(words) >= 2 and words[0].upper() == "VIA":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "LAYER" and words[1] in cut_layers:
                found[name] = words[1]
            elif name and words[:1] == ["END"]:
                name = None
    with open(check_def) as source:
        text = source.read()
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for definition in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:] if section else []:
        via = definition.split()[0]
        layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", definition)
        rects = re.findall(r"\+ RECT (\S+)", definition)
        cuts = [layers.group(1)] if layers else [layer for layer in rects if layer in cut_layers]
        if cuts and cuts[0] in cut_layers:
            found[via] = cuts[0]
    return found, text


definitions, def_text = via_cut_layers()
expected = dict.fromkeys(cut_layers, 0)
routing = re.compile(r"\)\s+(?:MASK \d+\s+)?([^\s()+;*]+)(?:\s+DO (\d+) BY (\d+))?")
keywords = {"NEW", "MASK", "RECT", "VIRTUAL", "SHAPE", "STYLE", "ROUTED", "FIXED", "COVER", "SHIELD"}
for section in re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;(.*?)^END (?:SPECIALNETS|NETS)", def_text, re.M | re.S):
    for line in section.splitlines():
        if not re.search(r"\b(ROUTED|NEW|FIXED|COVER)\b", line):
            continue
        for via, columns, rows in routing.findall(line):
            if via in keywords:
                continue
            if via not in definitions:
                fail(f"{check_def}: via {via} has no definition on a cut layer")
            expected[definitions[via]] += int(columns or 1) * int(rows or 1)

# cut shapes of the written stream outside the block, which must cover every via reference
written = db.Layout()
written.read(f"{output}.part")
block_index = written.cell(block).cell_index()
counts = {}
for name, number in cut_layers.items():
    index = written.find_layer(number, 0)
    shapes = 0
    if index is not None:
        iterator = written.top_cell().begin_shapes_rec(index)
        iterator.unselect_cells([block_index])
        while not iterator.at_end():
            shapes += 1
            iterator.next()
    counts[name] = shapes

short = [name for name in cut_layers if counts[name] < expected[name]]
summary = ", ".join(f"{name} {counts[name]} cuts for {expected[name]} vias" for name in cut_layers if expected[name])
if sum(expected.values()) == 0:
    fail(f"{check_def} has no vias in its routing")
if short:
    fail(f"top vias missing from {output}: {summary}")

os.replace(f"{output}.part", output)
box = written.top_cell().dbbox()
print(f"trial top gds: {output}, top {top}, block {block_view}, {written.cells()} cells, "
      f"die {box.width():.2f} x {box.height():.2f} um, {os.path.getsize(output)} bytes, top vias {summary}")
