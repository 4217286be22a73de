import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS libraries")
parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# READ THE DEF
# The technology file gives the layer map and the reader options. Its LEF
# paths count from the DEF's folder, so the LEFs are named here in full, and
# no other LEF in that folder is read. Placement blockages and regions have no
# mask layer and are left out.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config
layout = db.Layout()
layout.read(arguments.def_file, options)
if not layout.has_cell(arguments.top):
    sys.exit(f"the DEF has no cell {arguments.top}")

# MERGE THE CELLS
# Each cell that KLayout made from a LEF abstract is emptied and takes its
# layout from the libraries. The vias that it made from the DEF stay.
top = layout.cell(arguments.top)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

# Only the top cell's tree is written, not the rest of the libraries.
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(arguments.top).copy_tree(top)
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
errors = []
empty = []
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            errors.append(f"cell {cell.name} has no layout")
    if cell.name != arguments.top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")
tops = [cell.name for cell in merged.top_cells()]
if tops != [arguments.top]:
    errors.append(f"top cells are {', '.join(tops)}")

# COUNT THE INSTANCES
# Every component of the DEF is one instance in the top cell.
with open(arguments.def_file) as handle:
    components = next(int(found.group(1)) for line in handle if (found := re.match(r"COMPONENTS (\d+) ;", line)))
placed = 0
for instance in merged.cell(arguments.top).each_inst():
    if not instance.cell.name.startswith("VIA_"):
        placed += instance.size()
if placed != components:
    errors.append(f"{placed} instances against {components} components in the DEF")

print(f"top cell {arguments.top}, {placed} instances of {sum(1 for _ in merged.each_cell()) - 1} cells")
for name in sorted(empty):
    print(f"cell {name} is left without layout")
for error in errors:
    print(f"error: {error}")

# WRITE
# A failed merge leaves no GDS behind, so no earlier one is taken for it.
if errors:
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    sys.exit(1)
merged.write(arguments.out)
