import os
import sys

import klayout.db as db

before_file = globals().get("before") or sys.argv[1]
after_file = globals().get("after") or sys.argv[2]
output = globals().get("output") or sys.argv[3]
kit_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")

# layer names from the kit's stream map, with the purpose where a layer has several
layer_map = {}
with open(kit_map) as stream_map:
    for line in stream_map:
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            purpose = {"0": "", "2": " pin", "25": " label", "22": " fill", "4": " obstruction"}.get(fields[3],
                                                                                                  f" {fields[3]}")
            name = fields[0] if fields[0] != "NAME" else fields[1].split("/")[0]
            layer_map.setdefault((int(fields[2]), int(fields[3])), name + purpose)


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"error: {path} has {len(tops)} top cells")
    return layout, tops[0]


old_layout, old_top = load(before_file)
new_layout, new_top = load(after_file)


# every placement of a kit cell, fill and SRAMs included, by master and transformation; the other instances are the
# router's vias, which count with the wires
def is_kit_cell(name):
    return name.startswith("sg13g2_") or name.startswith("RM_IHPSG13_")


def placements(layout, top):
    found = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if is_kit_cell(name):
            found.append((name, str(instance.dcplx_trans), instance.size()))
    return sorted(found)


def wiring(layout, top, layer_index):
    if layer_index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(layer_index)
    shapes.unselect_cells("sg13g2_*")
    shapes.unselect_cells("RM_IHPSG13_*")
    region = db.Region(shapes)
    region.merge()
    return region


old_places = placements(old_layout, old_top)
new_places = placements(new_layout, new_top)
lines = []
failed = False
if old_places != new_places:
    failed = True
    lines.append(f"FAIL placements: {len(old_places)} before, {len(new_places)} after, "
                 f"{len(set(old_places) ^ set(new_places))} differ")
else:
    lines.append(f"PASS placements: all {len(new_places)} cell placements equal, so every layer inside the cells is "
                 "unchanged")

# masters: the same cell must hold the same shapes in both streams
for name in sorted({place[0] for place in new_places}):
    if not is_kit_cell(name):
        continue
    old_cell = old_layout.cell(name)
    new_cell = new_layout.cell(name)
    for layer_index in new_layout.layer_indexes():
        info = new_layout.get_info(layer_index)
        old_index = old_layout.find_layer(info)
        before_region = db.Region(old_cell.begin_shapes_rec(old_index)) if old_index is not None else db.Region()
        after_region = db.Region(new_cell.begin_shapes_rec(layer_index))
        if not (before_region ^ after_region).is_empty():
            failed = True
            lines.append(f"FAIL master {name} differs on {info}")

# wires, vias, pins and labels from the DEF, layer by layer
lines.append(f"{'layer':<12} {'before':>9} {'after':>9} {'changed um2':>12}")
changed = []
keys = set()
for layout in (old_layout, new_layout):
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        keys.add((info.layer, info.datatype))
for layer, datatype in sorted(keys):
    info = db.LayerInfo(layer, datatype)
    old_index = old_layout.find_layer(info)
    new_index = new_layout.find_layer(info)
    before_region = wiring(old_layout, old_top, old_index)
    after_region = wiring(new_layout, new_top, new_index)
    difference = before_region ^ after_region
    area = difference.area() * new_layout.dbu ** 2
    name = layer_map.get((layer, datatype), f"{layer}/{datatype}")
    if before_region.is_empty() and after_region.is_empty():
        continue
    lines.append(f"{name:<12} {before_region.count():>9} {after_region.count():>9} {area:>12.3f}")
    if not difference.is_empty():
        changed.append(name)
lines.append(f"layers changed: {' '.join(changed) if changed else 'none'}")
with open(output, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
