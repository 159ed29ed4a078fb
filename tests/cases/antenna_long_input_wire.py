#!/usr/bin/env python3
"""Inverter with a long bare Metal1 wire on its input"""

# expect: Ant.b_Metal1
# The wire is 400 x 0.33 um on pin A, with no diode on the net, which gives a
# Metal1 antenna ratio of several hundred against the limit of 200.

import sys

import klayout.db as db

source_gds, case_gds = sys.argv[1:3]

# Take the inverter from the design's GDS
source = db.Layout()
source.read(source_gds)
if not source.has_cell("sg13g2_inv_1"):
    sys.exit(f"{source_gds} holds no sg13g2_inv_1")
layout = db.Layout()
layout.dbu = source.dbu
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(source.cell("sg13g2_inv_1"))

# Place it alone and draw the wire west from its input pin
top = layout.create_cell("probe")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
pin = db.Box(310, 1520, 625, 1850)
top.shapes(layout.layer(8, 0)).insert(db.Box(pin.left - 400000, pin.bottom, pin.right, pin.top))
layout.write(case_gds)
print(f"Case: wrote {case_gds}")
