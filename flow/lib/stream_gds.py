import os
import re
import sys

import pya

# Variables come from klayout -rd: def_file, lef_files, gds_files, map_file, output and the optional allow_empty.
# The reader takes relative paths from the DEF's folder, so every path is made absolute first.
lef_list = [os.path.abspath(path) for path in lef_files.split()]
gds_list = [os.path.abspath(path) for path in gds_files.split()]
empty_pattern = re.compile(globals().get("allow_empty") or r"(?!)")

# READ THE LAYOUT
# The macros' FOREIGN cells are taken from the GDS files, so the cells and SRAMs arrive drawn, not as LEF shapes.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_list
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = gds_list
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# SHARED CELLS
# A hardened block's GDS brings its own copies of the kit's cells, which the reader renames (sg13g2_buf_2$1). A copy
# whose drawing equals the first is merged into it, so that every cell has one name. Children are merged first.
def drawing(cell):
    shapes = {}
    for layer in layout.layer_indexes():
        iterator = cell.begin_shapes_rec(layer)
        texts = sorted((text.string, text.x, text.y) for text in pya.Texts(iterator).each())
        shapes[layer] = (pya.Region(cell.begin_shapes_rec(layer)), texts)
    return shapes


def same_drawing(first, second):
    a, b = drawing(first), drawing(second)
    return all((a[layer][0] ^ b[layer][0]).is_empty() and a[layer][1] == b[layer][1] for layer in a)


merged = 0
for index in list(layout.each_cell_bottom_up()):
    copy = layout.cell(index)
    match = re.fullmatch(r"(.+)\$\d+", copy.name)
    original = layout.cell(match.group(1)) if match else None
    if original is None or not same_drawing(original, copy):
        continue
    for parent in list(copy.each_parent_cell()):
        holder = layout.cell(parent)
        for instance in [instance for instance in holder.each_inst() if instance.cell_index == index]:
            instance.cell_index = original.cell_index()
    layout.delete_cell(index)
    merged += 1

# CHECKS
# Every cell that the DEF places must have a drawing of its own.
drawn = set()
for path in gds_list:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed
                 if (name not in drawn or layout.cell(name).bbox().empty())
                 and not name.startswith("VIA") and not empty_pattern.fullmatch(name))
if missing:
    print("GDS: no drawing for " + ", ".join(missing))
    sys.exit(1)

# WRITE
# Without timestamps the same layout always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"GDS: {output}, top cell {top.name}, {len(placed)} masters, {merged} copies of shared cells merged")
