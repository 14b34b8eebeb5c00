# cal_tracker GDS merge

import re
import sys

import pya

# Read the DEF with empty cells in place of the LEF macros, so that the cells' own layouts fill them
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Merge the cells' layouts by name
for path in cells.split():
    layout.read(path)
    print(f"gds: merged {path}")

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Fail on a cell without layout, unless it is one of the fake SRAMs
allowed = re.compile(allow_empty)
used = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in used if cell.bbox().empty())
missing = [name for name in empty if not allowed.fullmatch(name)]
for name in empty:
    print(f"gds: {name} has no layout" + ("" if name in missing else ", left empty"))
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout")

layout.write(out)
print(f"gds: wrote {out}, {len(used)} cells under {top.name}")
