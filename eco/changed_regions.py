#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# changed_regions.py  Metal shapes that a change added or removed
# ----------------------------------------------------------------------------

# eco/changed_regions.py BASE_GDS NEW_GDS OUT_JSON [--report FILE]
# Both are the chip's GDS as the flow streams it, before seal and fill. Wires
# and vias stand in the top cell, as shapes and as instances of via cells,
# while every cell keeps its master and place, so the top cell's shapes and
# instances are compared directly. Any other difference stops the script.

import argparse
import collections
import json
import sys

import klayout.db as db

# GDS layer numbers of the metal and via layers, as the kit's layer map gives them
METALS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}

# Pin and text datatypes carry labels of the same wires
DRAWING = 0


def fail(text):
    print(f"FAIL changed_regions: {text}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} holds {len(tops)} top cells")
    return layout, tops[0]


def own_shapes(layout, top):
    """Polygons of the top cell's own shapes, by (layer, datatype), in database units."""
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text():
                shapes[(info.layer, info.datatype)][("text", shape.text_string, shape.text_trans.to_s())] += 1
            else:
                shapes[(info.layer, info.datatype)][("polygon", shape.polygon.to_s())] += 1
    return shapes


def placements(layout, top):
    """Instances of the top cell by master name and transformation."""
    found = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if instance.is_regular_array():
            found[(name, instance.cplx_trans.to_s(), instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb)] += 1
        else:
            found[(name, instance.cplx_trans.to_s())] += 1
    return found


def cell_boxes(layout, name, trans_text):
    """Boxes of a via cell's shapes by metal or via layer, placed, in um.
    The instance's transformation is in database units, so the cell's box is
    placed in database units and then scaled."""
    cell = layout.cell(name)
    trans = db.ICplxTrans.from_s(trans_text)
    boxes = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in METALS:
            continue
        box = cell.bbox_per_layer(index)
        if not box.empty():
            boxes[METALS[info.layer]].append(box.transformed(trans).to_dtype(layout.dbu))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("out")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    base, base_top = read(arguments.base)
    new, new_top = read(arguments.new)
    if abs(base.dbu - new.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} and {new.dbu}")
    dbu = base.dbu

    regions = {"added": collections.defaultdict(list), "removed": collections.defaultdict(list)}
    figures = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])

    # Shapes of the top cell
    old_shapes = own_shapes(base, base_top)
    new_shapes = own_shapes(new, new_top)
    for key in sorted(set(old_shapes) | set(new_shapes)):
        layer, datatype = key
        added = new_shapes[key] - old_shapes[key]
        removed = old_shapes[key] - new_shapes[key]
        if not added and not removed:
            continue
        if layer not in METALS:
            fail(f"layer {layer}/{datatype} of the top cell differs, and it is no metal or via layer")
        for kind, shapes in (("added", added), ("removed", removed)):
            for shape, count in shapes.items():
                if shape[0] == "text":
                    continue
                polygon = db.Polygon.from_s(shape[1])
                box = polygon.bbox().to_dtype(dbu)
                regions[kind][METALS[layer]] += [[box.left, box.bottom, box.right, box.top]] * count
                if datatype == DRAWING:
                    entry = figures[METALS[layer]]
                    slot = 0 if kind == "added" else 2
                    entry[slot] += count
                    entry[slot + 1] += count * polygon.area() * dbu * dbu

    # Instances of the top cell: vias may come and go, nothing else
    old_places = placements(base, base_top)
    new_places = placements(new, new_top)
    for kind, layout, places in (("added", new, new_places - old_places),
                                 ("removed", base, old_places - new_places)):
        for key, count in places.items():
            name = key[0]
            if len(key) != 2 or not name.upper().startswith("VIA"):
                fail(f"instance of {name} at {key[1]} is {kind}, and it is no via")
            for layer, boxes in cell_boxes(layout, name, key[1]).items():
                regions[kind][layer] += [[box.left, box.bottom, box.right, box.top] for box in boxes] * count
                if layer.startswith(("Via", "TopVia")):
                    figures[layer][0 if kind == "added" else 2] += count

    with open(arguments.out, "w") as handle:
        json.dump({kind: dict(layers) for kind, layers in regions.items()}, handle, indent=1)

    lines = ["layer        shapes added   area added um2   shapes removed   area removed um2"]
    for layer in sorted(figures, key=lambda name: list(METALS.values()).index(name)):
        added, added_area, removed, removed_area = figures[layer]
        lines.append(f"{layer:12s} {added:12d} {added_area:16.2f} {removed:16d} {removed_area:18.2f}")
    lines.append(f"regions: {sum(len(boxes) for boxes in regions['added'].values())} added, "
                 f"{sum(len(boxes) for boxes in regions['removed'].values())} removed")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    if not regions["added"] and not regions["removed"]:
        fail("the two layouts do not differ")


main()
