# GDS merge

import pya

lef_files = lef_files.split()
gds_files = gds_files.split()

# read the routed DEF with the platform's layer map
# The technology's own LEF list counts from the DEF's folder, so the LEFs
# are given with full paths here, or the signal vias would be lost.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}")

# find the macros, which have a LEF view only
macros = set()
for lef in lef_files:
    name = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                macros.add(name)

# empty the cells that the kit draws, and the macros
library = pya.Layout()
for gds in gds_files:
    library.read(gds)
drawn = {cell.name for cell in library.each_cell()}
top = layout.cell(top_cell)
used = {layout.cell(index).name for index in top.called_cells()}
for cell in layout.each_cell():
    if cell.name in drawn or cell.name in macros:
        cell.clear()

# stream the kit's cells in
for gds in gds_files:
    layout.read(gds)

# stop on a cell that has no drawing
empty = sorted(name for name in used - macros if layout.cell(name).bbox().empty())
if empty:
    raise RuntimeError(f"gds: no drawing for {len(empty)} cells, first {', '.join(empty[:5])}")
print(f"gds: {len(used)} cells under {top_cell}, {len(used & macros)} macros kept empty as black boxes")

# keep the top cell and what it holds
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell).copy_tree(top)
result.write(out_file)
print(f"gds: wrote {out_file}")
