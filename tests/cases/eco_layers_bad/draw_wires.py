#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# draw_wires.py  Chip GDS with new wires for eco_refill.py's bad case
# ----------------------------------------------------------------------------

# python3 draw_wires.py IN OUT WIRES
# WIRES lists boxes in um by metal, as the ECO's changed regions do:
#   {"added": {"Metal2": [[x1, y1, x2, y2], ...]}}

import argparse
import json
import sys

import klayout.db as db

NUMBERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
           "TopMetal1": 126, "TopMetal2": 134}

parser = argparse.ArgumentParser(description="Copy of a GDS with wires drawn into its top cell")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("wires")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()

wires = json.load(open(arguments.wires))["added"]
for name, boxes in wires.items():
    if name not in NUMBERS:
        sys.exit(f"{arguments.wires}: no metal {name}")
    shapes = top.shapes(layout.layer(NUMBERS[name], 0))
    for box in boxes:
        shapes.insert(db.DBox(*box))
        print(f"drawn {name} {box}")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(arguments.output, options)
print(f"written {arguments.output}")
