import os
import re
import sys

import klayout.db as db

# INPUTS
top_name = os.environ["TOP"]
def_file = os.environ["DEF"]
output = os.environ["GDS"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()
empty_allowed = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# TECHNOLOGY
# The layer map and reader settings are the platform's. Its LEF paths count
# from the DEF's folder, so they are replaced by absolute ones, or the vias
# would be lost with only a warning.
technology = db.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False

cells = db.Layout()
for path in cell_gds:
    cells.read(path)

# Cells are never drawn from their LEF. Each is taken from the kit's GDS, and
# a macro that has none stays an empty cell, which sign-off reads as a black
# box.
config.macro_resolution_mode = 2
config.macro_layouts = [cells]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds merge: {def_file} has no cell {top_name}")

# CELLS
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.bbox().empty():
        if empty_allowed.fullmatch(cell.name):
            print(f"gds merge: {cell.name} has no GDS and stays an empty cell")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"gds merge: no GDS for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# PINS
# The DEF's pins land on datatype 251 and their names on datatype 2. The kit's
# cells carry both shape and name on 251 over drawn metal, so the partition's
# pins get the same. Each shape is drawn on datatype 0 too, so that the top's
# wires meet metal at the pin, and each name is repeated on 251.
pin_shapes = 0
pin_names = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            if not shape.is_text():
                top.shapes(drawn).insert(shape)
                pin_shapes += 1
    elif info.datatype == 2:
        pin = layout.layer(info.layer, 251)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            top.shapes(pin).insert(shape)
            pin_names += 1
if pin_shapes == 0 or pin_names == 0:
    sys.exit(f"gds merge: {pin_shapes} pin shapes and {pin_names} pin names in {def_file}")

# OUTPUT
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(output + ".new", save_options)
os.replace(output + ".new", output)
print(f"gds merge: {output}, {layout.cells()} cells, {pin_shapes} pin shapes, {pin_names} pin names")
