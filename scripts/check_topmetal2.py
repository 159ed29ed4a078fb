# Nothing on TopMetal2 in the GDS
import argparse
import os
import sys

import klayout.db as db

TOP_METAL_2 = 134
TOP_VIA_2 = 133
TOP_METAL_1 = 126
PURPOSES = {0: "drawing", 1: "label", 2: "pin", 3: "net", 4: "boundary", 20: "mask", 22: "filler",
            23: "nofill", 24: "slit", 25: "text"}


def fail(message):
    print(f"FAIL topmetal2: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="hdma")
parser.add_argument("--case", default="")
arguments = parser.parse_args()

# Read the layout
if not os.path.isfile(arguments.gds):
    fail(f"cannot read {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"{arguments.gds} could not be read: {error}")
top = layout.cell(arguments.top)
if top is None:
    fail(f"{arguments.gds} has no cell {arguments.top}")
print(f"Topmetal2: read {arguments.gds}, {layout.cells()} cells, top {top.name}")

# Apply a case from tests/cases, if one is named
if arguments.case:
    print(f"Topmetal2: applying {arguments.case}")
    namespace = {"db": db, "layout": layout, "top": top}
    with open(arguments.case) as handle:
        exec(compile(handle.read(), arguments.case, "exec"), namespace)


# Count shapes of every kind on a layer, in every cell under the top
def shapes_on(layer_index):
    found = {}
    for cell_index in [top.cell_index(), *top.called_cells()]:
        cell = layout.cell(cell_index)
        shapes = cell.shapes(layer_index)
        if shapes.size():
            kinds = {}
            for shape in shapes.each():
                kind = "line" if shape.is_path() else "label" if shape.is_text() else "shape"
                kinds[kind] = kinds.get(kind, 0) + 1
            found[cell.name] = kinds
    return found


# Judge every datatype of TopMetal2 and TopVia2, which lands on it
faults = []
supply_shapes = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer == TOP_METAL_1:
        supply_shapes += sum(count for kinds in shapes_on(layer_index).values() for count in kinds.values())
    if info.layer not in (TOP_METAL_2, TOP_VIA_2):
        continue
    name = "TopMetal2" if info.layer == TOP_METAL_2 else "TopVia2"
    purpose = PURPOSES.get(info.datatype, "datatype")
    found = shapes_on(layer_index)
    for cell_name, kinds in sorted(found.items()):
        listed = ", ".join(f"{count} {kind}{'s' if count > 1 else ''}" for kind, count in sorted(kinds.items()))
        faults.append(f"{name}.{purpose} ({info.layer}/{info.datatype}) in {cell_name}: {listed}")
    if not found:
        print(f"Topmetal2: layer {info.layer}/{info.datatype} is declared but holds nothing")

# A layout without TopMetal1 is not the block, whose supply pins are on it
if supply_shapes == 0:
    fail(f"{arguments.gds} draws nothing on TopMetal1 ({TOP_METAL_1}/*), so it is not a layout of the block")
print(f"Topmetal2: {supply_shapes} TopMetal1 shapes, as the supply grid needs")
for fault in faults[:20]:
    print(f"  {fault}")
if faults:
    fail(f"TopMetal2 or TopVia2 shapes in {len(faults)} cells and layers; first: {faults[0]}")
print("PASS topmetal2: no shape, line or label on TopMetal2 or TopVia2 in any cell")
