import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--design", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology")
parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard cells")
parser.add_argument("--allow-empty", default="", help="cells that may stay without layout (black boxes)")
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, so the LEFs are given here with their full paths.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lefs
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"stream: {args.def_file} has no cell {args.design}")

# CELLS FROM THEIR OWN GDS
# The DEF reader draws each cell from its LEF. Those cells are emptied and filled from the kit's GDS instead, and
# the vias that the reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.cells:
    layout.read(gds)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(args.design).copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in streamed.each_cell():
    if cell.name == args.design:
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} stays a black box")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: {cell.name} is not placed in {args.design}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, {args.gds_file} not written")

save = db.SaveLayoutOptions()
save.format = "GDS2"
streamed.write(args.gds_file, save)
print(f"stream: wrote {args.gds_file} with {streamed.cells()} cells")
