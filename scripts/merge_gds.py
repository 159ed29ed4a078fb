# GDS from the routed DEF

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True, help="cell and SRAM layouts")
parser.add_argument("--forbid", action="append", default=[], help="layer/datatype that must stay empty, any datatype if only a layer")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the technology's layer map and the LEF views
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
# The technology names its layer map relative to its own folder.
map_file = options.lefdef_config.map_file
if not os.path.isabs(map_file):
    map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), map_file)
options.lefdef_config.map_file = map_file
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"GDS: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

# Put each cell's own layout in place of its LEF view
replaced = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    names = {cell.name: cell for cell in library.each_cell()}
    count = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name in replaced:
            continue
        source = names.get(cell.name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced.add(cell.name)
        count += 1
    print(f"GDS: {count} cells taken from {path}")

# Stop on any placed macro of the LEF views without a layout
macros = set()
for path in args.lef:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
missing = []
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name in macros and name not in replaced:
        missing.append(name)
if missing:
    print(f"GDS: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:10])}")
    sys.exit(1)

# Stop on shapes in the forbidden layers, the cells' own included
faults = 0
for forbid in args.forbid:
    parts = [int(value) for value in forbid.split("/")]
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer != parts[0] or (len(parts) > 1 and info.datatype != parts[1]):
            continue
        shapes = sum(1 for _ in top.begin_shapes_rec(layer_index))
        if shapes:
            print(f"GDS: {shapes} shapes on {info}, which must stay empty")
            faults += shapes
    print(f"GDS: layer {forbid} checked")
if faults:
    sys.exit(1)

layout.write(args.out)
print(f"GDS: wrote {args.out}")
