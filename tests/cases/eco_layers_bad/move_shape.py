#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_shape.py  Copy of a GDS with one shape moved
# ----------------------------------------------------------------------------

# python3 move_shape.py IN OUT LAYER/DATATYPE
# The shape lies in the top cell or in a cell that the top cell places once
# (the seal ring), so that exactly one shape of the flat layout moves by
# 0.1 um in x. A shape that other shapes still cover after the move leaves
# the merged layer as it was, so the first shape whose move shows is taken.

import argparse
import sys

import klayout.db as db

SHIFT_UM = 0.1
TRIES    = 500

parser = argparse.ArgumentParser(description="Copy of a GDS with one shape moved")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("layer", help="LAYER/DATATYPE of the shape to move")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
layer, datatype = (int(value) for value in arguments.layer.split("/"))
index = layout.find_layer(layer, datatype)
if index is None:
    sys.exit(f"{arguments.input} has no layer {arguments.layer}")

# Cells placed once, with their place in the top cell
places = {top.cell_index(): [db.Trans()]}
for instance in top.each_inst():
    for trans in instance.cell_inst.each_trans():
        places.setdefault(instance.cell_index, []).append(trans)
parents = {}
for cell in layout.each_cell():
    for child in cell.each_child_cell():
        parents[child] = parents.get(child, 0) + 1
holders = [(cell, found[0]) for cell, found in places.items()
           if len(found) == 1 and (cell == top.cell_index() or parents.get(cell) == 1)]
holders.sort(key=lambda holder: (holder[0] != top.cell_index(), holder[1].disp.x, holder[1].disp.y))


def merged_near(box):
    return (db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)).merged()


def move_first():
    """Moves the first shape whose move changes the merged layer."""
    shift = db.Trans(round(SHIFT_UM / layout.dbu), 0)
    margin = round(1.0 / layout.dbu)
    tries = 0
    for cell_index, trans in holders:
        cell = layout.cell(cell_index)
        shapes = sorted((shape for shape in cell.shapes(index).each() if not shape.is_text()),
                        key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
        for shape in shapes:
            tries += 1
            if tries > TRIES:
                sys.exit(f"no move of {TRIES} shapes on {arguments.layer} changes the merged layer")
            window = shape.bbox().transformed(trans).enlarged(margin, margin)
            before = merged_near(window)
            shape.transform(shift)
            if not (merged_near(window) ^ before).is_empty():
                return f"{shape.dbbox()} of cell {cell.name}"
            shape.transform(shift.inverted())
    sys.exit(f"no cell placed once holds a shape on {arguments.layer}")


print(f"moved the shape on {arguments.layer} now at {move_first()} by {SHIFT_UM} um in x")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(arguments.output, options)
print(f"written {arguments.output}")
