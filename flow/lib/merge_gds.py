# GDS merge

import re
import sys

import pya

# read the DEF with the platform's layer map, cells as empty placeholders,
# and leave out the fences and placement blockages, which are no layers
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")
print(f"gds: read {def_file}, {layout.cells()} cells")

# fill the placeholders with the cells' own layouts
for path in gds_files.split():
    layout.read(path)
    print(f"gds: merged {path}")

# keep only what the design uses, and fail on an empty cell that may not be
empty = []
allowed = re.compile(allow_empty) if allow_empty else None
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
for cell in output.each_cell():
    if cell.is_empty() and cell.name != design:
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} stays empty, as allowed")
        else:
            empty.append(cell.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")
output.write(gds_file)
print(f"gds: wrote {gds_file}, {output.cells()} cells")
