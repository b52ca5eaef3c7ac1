# Layer-by-layer compare of two GDS files of one block

import os
import re
import sys

import pya

# name the layers as the kit's layer map does
NAMES = {}
with open(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")) as stream:
    tech = stream.read()
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", tech):
    NAMES.setdefault((int(layer), int(datatype)), name)


def layer_name(info):
    return NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


# The kit's cells are the same drawing in both files, so their placements
# stand for the base layers, and each layer's wiring is compared without them.
def read(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(top_cell)
    if top is None:
        print(f"layers: FAIL, {path} has no cell {top_cell}")
        sys.exit(1)
    return layout, top


before_layout, before_top = read(before)
after_layout, after_top = read(after)
print(f"layers: comparing {after} with {before}")



# compare the placed cells
# Vias are cells in the GDS as well; they count with their layers below.
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$|^fakeram")


def placements(layout, top):
    found = set()
    for instance in top.each_inst():
        if KIT_CELL.search(instance.cell.name):
            found.add((instance.cell.name, str(instance.trans)))
    return found


before_cells = placements(before_layout, before_top)
after_cells = placements(after_layout, after_top)
lines = []
added = len(after_cells - before_cells)
removed = len(before_cells - after_cells)
lines.append(f"cells: {len(after_cells)} placed, {added} added or moved, {removed} removed or moved")


# compare each layer's wiring: the top cell's own shapes and its vias, without the kit's cells
def wiring(layout, top, info):
    index = layout.find_layer(info)
    region = pya.Region()
    if index is None:
        return region
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell() if KIT_CELL.search(cell.name)])
    region.insert(shapes)
    return region


infos = {}
for layout in (before_layout, after_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[(info.layer, info.datatype)] = info
changed = []
for key in sorted(infos):
    info = infos[key]
    before_region = wiring(before_layout, before_top, info)
    after_region = wiring(after_layout, after_top, info)
    only_before = before_region - after_region
    only_after = after_region - before_region
    count = after_region.count()
    if only_before.is_empty() and only_after.is_empty():
        lines.append(f"layer {layer_name(info):10s} unchanged ({count} shapes)")
    else:
        changed.append(layer_name(info))
        area = (only_before.area() + only_after.area()) * after_layout.dbu * after_layout.dbu
        lines.append(f"layer {layer_name(info):10s} changed: {only_before.count()} shapes gone, "
                     f"{only_after.count()} new, {area:.3f} um2 differ")
lines.append(f"changed layers: {' '.join(changed) if changed else 'none'}")
with open(out_file, "w") as stream:
    stream.write("\n".join(lines) + "\n")
for line in lines:
    if "unchanged" not in line:
        print(f"layers: {line}")
