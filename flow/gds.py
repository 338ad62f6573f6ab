import os
import re
import sys

import klayout.db as db

# LEF AND DEF
# The platform's technology file gives the layer map. Its LEF paths count from the DEF's folder, so the
# LEF files are named here in full, or the vias would be lost.
technology = db.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + [os.environ["MACRO_LEF"]]
lefdef.lef_files = lef_files
options.lefdef_config = lefdef
masters = set()
for path in lef_files:
    with open(path) as text:
        masters |= set(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()} & masters

# CELL LAYOUTS
# Each placed cell takes its drawn layout in place of the abstract that the LEF gave it.
drawn = set()
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["CELL_GDS"].split():
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"{path} has a unit of {library.dbu} um, the design {layout.dbu} um")
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, cell_options)

allowed_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])
missing = sorted(name for name in placed - drawn if not allowed_empty.fullmatch(name))
if missing:
    sys.exit(f"no layout for {', '.join(missing)}")

# A cell without a layout stays empty, a black box for the checks.
for name in placed - drawn:
    layout.cell(name).clear_shapes()
    print(f"empty: {name}")

# Library cells that the design does not place.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(os.environ["GDS_OUT"])
print(f"wrote {os.environ['GDS_OUT']}: {len(placed)} cells placed, top cell {top.name}")
