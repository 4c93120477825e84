# GDS of the finished layout

import re
import sys

import pya

# The technology file's LEF and map paths count from the DEF's folder, so
# give them in full
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split(",")
lefdef.map_file = map_file
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_gds.split(",")

# Read the DEF with the kit's cell and memory layouts in place of their LEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Every cell has a layout, but the memories' empty corner and edge cells
allowed_empty = re.compile(allowed_empty_cells)
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and not allowed_empty.fullmatch(cell.name)]
if empty:
    print(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    sys.exit(1)

# The router's vias must be there; they are lost without an error where the
# LEF is not found
vias = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if (info.layer, info.datatype) in ((19, 0), (29, 0), (49, 0), (66, 0)):
        iterator = top.begin_shapes_rec(layer_index)
        iterator.max_depth = 1
        while not iterator.at_end():
            vias += 1
            iterator.next()
print(f"gds: {vias} via shapes of Via1 to Via4 at the top two levels")
if vias == 0:
    print("gds: the layout has no vias of its own")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
