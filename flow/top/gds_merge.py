import os
import sys

import klayout.db as db

top_name = os.environ["TOP"]
def_file = os.environ["DEF"]
output = os.environ["GDS"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()
block_gds = os.environ["BLOCK_GDS"].split()
blocks = os.environ["BLOCKS"].split()

# READER SETTINGS
# The LEF files are given by absolute path. The platform's technology file
# names them relative to the DEF's folder, and a DEF read from elsewhere would
# lose its vias with only a warning.
technology = db.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False

# STANDARD CELLS
# Each cell is taken from the kit's GDS. The partitions stay empty here and
# are filled from their own GDS below.
library = db.Layout()
for path in cell_gds:
    library.read(path)
config.macro_resolution_mode = 2
config.macro_layouts = [library]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds merge: {def_file} has no cell {top_name}")

# PARTITIONS
# A partition's GDS holds the kit's cells too. Cells that are already drawn
# keep their layout, so only the empty partition cells take the GDS's
# content, with the register files inside them as empty cells.
for name in blocks:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds merge: {def_file} places no {name}")
    cell.ghost_cell = True
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in block_gds:
    if not os.path.isfile(path):
        sys.exit(f"gds merge: no partition GDS {path}")
    layout.read(path, block_options)

empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("fakeregfile_"):
        continue
    if cell.bbox().empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"gds merge: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")
for name in blocks:
    cell = layout.cell(name)
    if cell is None or cell.child_cells() == 0:
        sys.exit(f"gds merge: {name} was not filled from its GDS")

# PINS
# The DEF's pins land on datatype 251 with their names on datatype 2. Each
# pin shape is drawn on the metal too, and each name repeated on 251, as the
# kit's cells have them.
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
        names = layout.layer(info.layer, 251)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            top.shapes(names).insert(shape)
            pin_names += 1
if pin_shapes == 0 or pin_names == 0:
    sys.exit(f"gds merge: {pin_shapes} pin shapes and {pin_names} pin names in {def_file}")

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(output + ".new", save_options)
os.replace(output + ".new", output)
print(f"gds merge: {output}, {layout.cells()} cells, {pin_shapes} pin shapes, {pin_names} pin names")
