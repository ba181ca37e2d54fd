#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# edit_gds.py  Altered copies of a GDS for eco_start.py's bad cases
# ----------------------------------------------------------------------------

# python3 edit_gds.py IN OUT [--move LAYER/DATATYPE]
# Every copy has its cells renamed in reverse order and one instance of the
# top cell flattened, which leaves the geometry as it was. --move then shifts
# one shape of that layer in the top cell by 0.1 um.

import argparse
import sys

import klayout.db as db

SHIFT_UM = 0.1

parser = argparse.ArgumentParser(description="Copy of a GDS with new cell names and one shape moved")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--move", help="LAYER/DATATYPE of the shape to move")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()

# Names and hierarchy
cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
for number, cell in enumerate(reversed(cells)):
    cell.name = f"cell_{number}"

wanted = None
if arguments.move:
    layer, datatype = (int(value) for value in arguments.move.split("/"))
    wanted = layout.find_layer(layer, datatype)
    if wanted is None:
        sys.exit(f"{arguments.input} has no layer {arguments.move}")


def holds(instance):
    cell = instance.cell
    if wanted is not None:
        return not cell.bbox(wanted).empty()
    return any(not cell.bbox(index).empty() for index in layout.layer_indexes())


instances = sorted((instance for instance in top.each_inst() if holds(instance)),
                   key=lambda instance: (instance.bbox().left, instance.bbox().bottom))
if not instances:
    sys.exit(f"{arguments.input}: no instance of the top cell to flatten")
flattened = instances[0]
print(f"flattened {flattened.cell.name} at {flattened.dbbox().p1}")
flattened.flatten()

# One shape moved
if wanted is not None:
    shapes = sorted(top.shapes(wanted).each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
    shapes = [shape for shape in shapes if not shape.is_text()]
    if not shapes:
        sys.exit(f"the top cell has no shape on {arguments.move}")
    shape = shapes[0]
    print(f"moved the shape on {arguments.move} at {shape.dbbox()} by {SHIFT_UM} um in x")
    shape.transform(db.DTrans(SHIFT_UM, 0.0))

layout.write(arguments.output)
print(f"written {arguments.output}")
