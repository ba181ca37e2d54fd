# ----------------------------------------------------------------------------
# tm2_gds.py  GDS of a TopMetal2 box list, for run Y1
# ----------------------------------------------------------------------------

# python3 tm2_gds.py boxes.txt out.gds
# Each line of boxes.txt (from grid_tm2.tcl) is one box in database units
# (1 nm); the GDS holds them on TopMetal2 (134/0) in a top cell
# pilot_scanner.

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pilot_scanner")
layer = layout.layer(134, 0)
with open(sys.argv[1]) as boxes:
    for line in boxes:
        x_min, y_min, x_max, y_max = map(int, line.split())
        top.shapes(layer).insert(db.Box(x_min, y_min, x_max, y_max))
layout.write(sys.argv[2])
