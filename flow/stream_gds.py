import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells into one GDS file.")
parser.add_argument("--def", dest="def_file", required=True, help="routed design")
parser.add_argument("--top", required=True, help="top cell, the design's name")
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
parser.add_argument("--allow-empty", default="", help="regular expression for cells without a layout")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# DEF with the platform's layer map
# The technology file names its LEF relative to the DEF's folder, and a LEF that is not found
# costs the vias with only a warning, so every LEF is given by its full path.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# the cells' own layouts in place of their LEF views, vias kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# the design alone, its cells kept as instances
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"no layout for {cell.name}, allowed")
        else:
            print(f"error: no layout for {cell.name}")
            errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, {args.output} not written")

merged.write(args.output)
print(f"wrote {args.output}: {merged.cells()} cells")
