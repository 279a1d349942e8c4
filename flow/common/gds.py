# Stream a routed DEF to GDS with the cells' own layouts, and merge in hardened blocks
import argparse
import os
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", nargs="+", action="extend", default=[])
parser.add_argument("--gds", nargs="+", action="extend", default=[], help="layouts of the cells and blocks")
parser.add_argument("--empty", default="^$", help="cells that may have no layout")
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False

# Every cell is left empty here and takes its drawn layout from the GDS files below
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise SystemExit("gds: %d top cells in %s" % (len(top), arguments.def_file))
top = top[0]
used = {layout.cell(index).name for index in top.called_cells()}

for path in arguments.gds:
    layout.read(path)

# Cells of the libraries that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if not re.match(arguments.empty, cell.name):
            missing.append(cell.name)
if missing:
    raise SystemExit("gds: no layout for %s" % ", ".join(sorted(set(missing))))

# No time stamps, so that the same layout always gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.out, options)
print("gds: %s, %d cells under %s" % (arguments.out, len(used), top.name))
