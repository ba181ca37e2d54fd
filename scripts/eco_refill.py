#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_refill.py  Seal ring and fill of a metal-only ECO
# ----------------------------------------------------------------------------

# scripts/eco_refill.py INPUT BASE CHANGES OUTPUT [--threads N]
# INPUT is the ECO's chip GDS as the flow streams it, BASE the sealed GDS of
# the release that the ECO changes, and CHANGES the routing step's changed
# regions in um, by kind or by layer:
#   {"added": {"Metal2": [[x1, y1, x2, y2], ...]}, "removed": {"Metal3": [...]}}
#   {"units": "um", "layers": {"Metal2": {"added": [...], "removed": [...]}}}

import argparse
import json
import os
import sys
import time
from pathlib import Path

import klayout.db as db

KIT_TECH = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
RULES    = KIT_TECH / "drc" / "rule_decks" / "sg13g2_tech_default.json"

# Metals that carry fill: GDS layer, the kit's rule prefix and the datatypes
# that fill keeps its space from (as scripts/seal_and_fill.py and the kit's
# top metal filler draw it)
METALS = {
    "Metal1":    (8,   "MFil",   (0, 2)),
    "Metal2":    (10,  "MFil",   (0, 2)),
    "Metal3":    (30,  "MFil",   (0, 2)),
    "Metal4":    (50,  "MFil",   (0, 2)),
    "Metal5":    (67,  "MFil",   (0, 2)),
    "TopMetal1": (126, "TM1Fil", (0,)),
    "TopMetal2": (134, "TM2Fil", (0,)),
}
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")

FILLER       = 22
NOFILL       = 23
SLIT         = 24
NO_METAL     = (160, 0)
TRANS        = (26, 0)
EDGE_SEAL    = (39, 0)

start = time.monotonic()


class RefillError(Exception):
    pass


def elapsed():
    return f"{time.monotonic() - start:.0f} s"


def um(value, layout):
    return round(value / layout.dbu)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_rules():
    if not RULES.is_file():
        raise RefillError(f"no rule table at {RULES}")
    rules = json.loads(RULES.read_text()).get("drc_rules", {})
    wanted = ["grid"] + [f"{prefix}_{rule}" for prefix in ("MFil", "TM1Fil", "TM2Fil") for rule in "bcd"] \
        + ["MFil_h", "MFil_k", "MFil_h_w"]
    missing = [name for name in wanted if name not in rules]
    if missing:
        raise RefillError(f"{RULES.name} has no {', '.join(missing)}")
    return {name: float(rules[name]) for name in wanted}


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise RefillError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RefillError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def read_changes(path, layout, die):
    """{metal name: (added, removed)} as regions in database units."""
    try:
        text = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise RefillError(f"cannot read {path}: {error}")
    if isinstance(text, dict) and "layers" in text:
        if text.get("units", "um") != "um":
            raise RefillError(f"{path} gives its regions in {text['units']}, not um")
        by_kind = {"added": {}, "removed": {}}
        for name, kinds in text["layers"].items():
            for kind, boxes in kinds.items():
                if kind not in by_kind:
                    raise RefillError(f"{path}: layer {name} has '{kind}', neither added nor removed")
                by_kind[kind][name] = boxes
        text = by_kind
    if not isinstance(text, dict) or not text or set(text) - {"added", "removed"}:
        raise RefillError(f"{path} must hold 'added' and 'removed' only, found {sorted(text) if text else 'nothing'}")
    changes = {}
    for kind in ("added", "removed"):
        for name, boxes in text.get(kind, {}).items():
            if name in VIAS:
                continue
            if name not in METALS:
                raise RefillError(f"{path}: {kind} names layer {name}, which is no metal")
            for box in boxes:
                if len(box) != 4:
                    raise RefillError(f"{path}: {kind} {name} box {box} is not x1, y1, x2, y2")
                shape = db.DBox(*box).to_itype(layout.dbu)
                if shape.empty() or not shape.inside(die):
                    raise RefillError(f"{path}: {kind} {name} box {box} is empty or off the die")
                pair = changes.setdefault(name, (db.Region(), db.Region()))
                pair[kind == "removed"].insert(shape)
    return changes


# ----------------------------------------------------------------------------
# Seal ring and fill of the base
# ----------------------------------------------------------------------------

def tree_layers(layout, cell):
    return [layout.get_info(index) for index in layout.layer_indexes() if not cell.bbox(index).empty()]


def sealing_kind(layout, cell):
    """'seal' for the seal ring, 'fill' for a cell of filler shapes only, else None."""
    layers = tree_layers(layout, cell)
    if any((info.layer, info.datatype) == EDGE_SEAL for info in layers):
        return "seal"
    if layers and all(info.datatype == FILLER for info in layers):
        return "fill"
    return None


def is_sealing_shape(info):
    return info.datatype in (FILLER, NOFILL) or (info.layer, info.datatype) == NO_METAL


def check_unsealed(layout, top):
    kinds = {}
    for instance in top.each_inst():
        if instance.cell_index not in kinds:
            kinds[instance.cell_index] = sealing_kind(layout, instance.cell)
        if kinds[instance.cell_index]:
            raise RefillError(f"the input already holds {kinds[instance.cell_index]} ({instance.cell.name})")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if is_sealing_shape(info) and not top.shapes(index).is_empty():
            raise RefillError(f"the input already holds shapes on {info.layer}/{info.datatype}")


def copy_sealing(base, base_top, layout, top):
    """Seal ring, fill and no-fill areas of the base, copied unchanged; returns the fill cells by index."""
    kinds, copies = {}, {}
    for instance in base_top.each_inst():
        index = instance.cell_index
        if index not in kinds:
            kinds[index] = sealing_kind(base, instance.cell)
        if not kinds[index]:
            continue
        if index not in copies:
            copy = layout.create_cell(instance.cell.name)
            copy.copy_tree(instance.cell)
            copies[index] = copy.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = copies[index]
        top.insert(array)

    seals = [index for index, kind in kinds.items() if kind == "seal"]
    if len(seals) != 1:
        raise RefillError(f"the base holds {len(seals)} seal rings, not one")

    shapes = 0
    for index in base.layer_indexes():
        info = base.get_info(index)
        if is_sealing_shape(info):
            top.shapes(layout.layer(info.layer, info.datatype)).insert(base_top.shapes(index))
            shapes += base_top.shapes(index).size()
    print(f"copied from the base: {', '.join(sorted(base.cell(index).name for index in copies))}; "
          f"{shapes} no-fill shapes in the top cell ({elapsed()})")
    seal = layout.cell(copies[seals[0]])
    fills = [copies[index] for index, kind in kinds.items() if kind == "fill"]
    return seal, fills


def fill_groups(layout, top, fills):
    """{GDS layer: (parent cell, [leaf cell indexes])} of the metal fill."""
    groups = {}
    for index in fills:
        cell = layout.cell(index)
        if cell.child_cells() == 0:
            parent, leaves = top, [index]
        else:
            parent, leaves = cell, list(cell.each_child_cell())
            places = [instance.trans for instance in top.each_inst() if instance.cell_index == index]
            if places != [db.Trans()]:
                raise RefillError(f"fill cell {cell.name} is placed {len(places)} times or moved")
            if any(layout.cell(leaf).child_cells() for leaf in leaves):
                raise RefillError(f"fill cell {cell.name} nests deeper than two levels")
        for leaf in leaves:
            layers = {info.layer for info in tree_layers(layout, layout.cell(leaf))}
            metal = layers & {number for number, _, _ in METALS.values()}
            if len(layers) != 1 or not metal:
                continue
            number = metal.pop()
            if number in groups and groups[number][0].cell_index() != parent.cell_index():
                raise RefillError(f"fill of layer {number} lies in two cells")
            groups.setdefault(number, (parent, []))[1].append(leaf)
    return groups


# ----------------------------------------------------------------------------
# Metal fill around the changes
# ----------------------------------------------------------------------------

def region_of(layout, top, layers, box):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, box))
    return region


def boxes(elements):
    """A region of element boxes, each kept as one polygon."""
    region = db.Region()
    region.merged_semantics = False
    for element in elements:
        region.insert(element[-1])
    return region


def fill_elements(layout, parent, leaves, box):
    """(instance, element transformation, element box) of the fill that touches a box."""
    found = []
    for instance in parent.each_touching_inst(box):
        if instance.cell_index not in leaves:
            continue
        leaf_box = layout.cell(instance.cell_index).bbox()
        for trans in instance.cell_inst.each_trans():
            found.append((instance, trans, leaf_box.transformed(trans)))
    return found


def remove_elements(parent, doomed):
    """Takes out the listed elements of each instance, keeping the others."""
    by_instance = {}
    for instance, trans in doomed:
        by_instance.setdefault(id(instance), (instance, set()))[1].add((trans.disp.x, trans.disp.y))
    for instance, places in by_instance.values():
        array = instance.cell_inst
        kept = [trans for trans in array.each_trans() if (trans.disp.x, trans.disp.y) not in places]
        index = instance.cell_index
        instance.delete()
        for trans in kept:
            parent.insert(db.CellInstArray(index, trans))


def listed(layout, counts):
    return ", ".join(f"{count} of {layout.cell(index).name}" for index, count in sorted(counts.items())) or "none"


def refill_layer(layout, top, name, changed, group, inside, rules, grid):
    number, prefix, datatypes = METALS[name]
    parent, leaves = group
    leaves = sorted(leaves, key=lambda leaf: -layout.cell(leaf).bbox().area())
    metal_space = um(rules[f"{prefix}_c"], layout)
    trans_space = um(rules[f"{prefix}_d"], layout)

    # The kit's table asks more space between fill shapes than its maximal
    # deck does (MFil_b 0.6 against 0.42 um), so the larger is kept.
    fill_space = max(um(rules[f"{prefix}_b"], layout), metal_space)
    largest = max(max(layout.cell(leaf).bbox().width(), layout.cell(leaf).bbox().height()) for leaf in leaves)
    reach = metal_space + largest + fill_space
    window = changed.sized(reach) & inside
    context = max(reach, trans_space) + fill_space
    drawn = [(number, datatype) for datatype in datatypes]
    blocking = drawn + [(number, NOFILL), (number, SLIT), NO_METAL]

    removed, added = {}, {}
    for part in window.each_merged():
        box = part.bbox().enlarged(context, context)
        area = db.Region(part)

        # Fill now too close to metal
        metal = region_of(layout, top, drawn, box)
        near = metal.sized(metal_space - 1)
        elements = fill_elements(layout, parent, set(leaves), box)
        candidates = boxes(elements)
        touched = {(polygon.bbox().left, polygon.bbox().bottom)
                   for polygon in candidates.interacting(area).interacting(near).each()}
        doomed = [(instance, trans) for instance, trans, element in elements
                  if (element.left, element.bottom) in touched]
        for instance, _ in doomed:
            removed[instance.cell_index] = removed.get(instance.cell_index, 0) + 1
        remove_elements(parent, doomed)

        # Room left beside the metal, the TRANS areas and the kept fill
        kept = boxes(fill_elements(layout, parent, set(leaves), box))
        free = area - region_of(layout, top, blocking, box).sized(metal_space) \
            - region_of(layout, top, [TRANS], box).sized(trans_space) - kept.sized(fill_space)

        # Sized in by 2 nm (4 nm on slanted edges) before the snap, so that no
        # edge moves outward, as in scripts/seal_and_fill.py
        free.merge()
        free = free.rectilinear().sized(-um(0.002, layout)).snapped(grid, grid) \
            + free.non_rectilinear().sized(-um(0.004, layout)).snapped(grid, grid)

        # New fill, largest first, then any too close or off the grid taken out
        scratch = layout.create_cell("eco_refill_scratch")
        for leaf in leaves:
            leaf_box = layout.cell(leaf).bbox()
            remaining = db.Region()
            scratch.fill_region_multi(free, leaf, leaf_box, db.Vector(leaf_box.width() + fill_space, 0),
                                      db.Vector(0, leaf_box.height() + fill_space),
                                      db.Vector(fill_space, fill_space), remaining, db.Box())
            free = remaining
        placed = [(instance.cell_index, trans, layout.cell(instance.cell_index).bbox().transformed(trans))
                  for instance in scratch.each_inst() for trans in instance.cell_inst.each_trans()]
        new = boxes(placed)
        crowded = new.space_check(fill_space).edges() + new.separation_check(kept, fill_space).first_edges()
        crowded += new.separation_check(metal, metal_space).first_edges()
        bad = {(polygon.bbox().left, polygon.bbox().bottom)
               for polygon in new.interacting(crowded).each()} | \
              {(polygon.bbox().left, polygon.bbox().bottom) for polygon in new.interacting(metal).each()}
        for index, trans, element in placed:
            if (element.left, element.bottom) in bad or element.left % grid or element.bottom % grid:
                continue
            parent.insert(db.CellInstArray(index, trans))
            added[index] = added.get(index, 0) + 1
        layout.delete_cell(scratch.cell_index())

    area = sum(count * layout.cell(index).bbox().area() for index, count in added.items()) \
        - sum(count * layout.cell(index).bbox().area() for index, count in removed.items())
    print(f"{name}: {window.area() * layout.dbu ** 2:.1f} um2 refilled around the changes; removed {listed(layout, removed)}; "
          f"added {listed(layout, added)}; fill area {area * layout.dbu ** 2:+.2f} um2 ({elapsed()})")
    return window


# ----------------------------------------------------------------------------
# Checks of the result
# ----------------------------------------------------------------------------

def conflicts(layout, top, die, rules, threads):
    """{metal name: fill shapes closer to that metal than its rule} over the whole die."""
    found = {}
    for name, (number, prefix, datatypes) in METALS.items():
        fill = layout.find_layer(number, FILLER)
        drawn = [index for datatype in datatypes if (index := layout.find_layer(number, datatype)) is not None]
        if fill is None or not drawn:
            continue
        space = um(rules[f"{prefix}_c"], layout)
        processor = db.TilingProcessor()
        processor.threads = threads
        processor.tile_size(200, 200)
        processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
        processor.tile_border(2 * space * layout.dbu, 2 * space * layout.dbu)
        processor.input("fill", layout, top.cell_index(), fill)
        names = []
        for at, index in enumerate(drawn):
            processor.input(f"metal{at}", layout, top.cell_index(), index)
            names.append(f"metal{at}")
        processor.var("space", space - 1)
        output = db.Region()
        processor.output("found", output)
        processor.queue(f"_output(found, fill.interacting(({' + '.join(names)}).sized(space)), false)")
        processor.execute(f"fill against {name}")
        if not output.is_empty():
            found[name] = output.merged()
    return found


def density_windows(layout, windows, die, size):
    """Windows of the kit's local density rule that meet any of the regions, as the deck steps them."""
    boxes = set()
    step = size // 2
    for region in windows:
        for polygon in region.each_merged():
            box = polygon.bbox()
            for x in list(range(die.left, die.right - size + 1, step)) + [die.right - size]:
                for y in list(range(die.bottom, die.top - size + 1, step)) + [die.top - size]:
                    window = db.Box(x, y, x + size, y + size)
                    if window.overlaps(box):
                        boxes.add((x, y))
    return [db.Box(x, y, x + size, y + size) for x, y in sorted(boxes)]


def coverage(layout, top, number, box):
    metal = region_of(layout, top, [(number, 0), (number, FILLER)], box) & db.Region(box)
    metal -= region_of(layout, top, [(number, SLIT)], box)
    return metal.merged().area() / box.area()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Seal ring and fill of a metal-only ECO from its base release")
    parser.add_argument("input", help="the ECO's chip GDS as the flow streams it")
    parser.add_argument("base", help="the base release's sealed GDS")
    parser.add_argument("changes", help="changed regions by metal, in um (JSON)")
    parser.add_argument("output", help="the ECO's sealed GDS")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        rules = read_rules()
        layout, top = read_layout(arguments.input)
        base, base_top = read_layout(arguments.base)
        grid = um(rules["grid"], layout)
        if base.dbu != layout.dbu or base_top.name != top.name:
            raise RefillError(f"the base is {base_top.name} at {base.dbu} um, the input {top.name} at {layout.dbu} um")
        die = top.bbox()
        if base_top.bbox() != die:
            raise RefillError(f"the base spans {base_top.dbbox()}, the input {top.dbbox()}")
        changes = read_changes(arguments.changes, layout, die)
        check_unsealed(layout, top)
        print(f"{top.name}: die {top.dbbox()}; changes on {', '.join(sorted(changes)) or 'no metal'} ({elapsed()})")

        # Seal ring and fill of the base
        seal, fills = copy_sealing(base, base_top, layout, top)
        edge_seal = layout.find_layer(*EDGE_SEAL)
        ring = db.Region(seal.begin_shapes_rec(edge_seal))
        instances = [instance for instance in top.each_inst() if instance.cell_index == seal.cell_index()]
        inside = ring.transformed(instances[0].cplx_trans).merged().holes()
        groups = fill_groups(layout, top, fills)

        # Fill around the changes
        windows = {}
        for name, (added, removed) in sorted(changes.items()):
            number = METALS[name][0]
            if number not in groups:
                raise RefillError(f"the base has no fill on {name}")
            windows[name] = refill_layer(layout, top, name, added + removed, groups[number], inside, rules, grid)

        # No fill closer to metal than the kit allows, anywhere on the die
        found = conflicts(layout, top, die, rules, arguments.threads)
        for name, region in found.items():
            outside = region.outside(windows.get(name, db.Region()))
            where = ", ".join(str(polygon.bbox().to_dtype(layout.dbu)) for polygon in list(region.each())[:3])
            if outside.is_empty():
                raise RefillError(f"{name}: {region.count()} fill shapes too close to metal after the refill, at {where}")
            raise RefillError(f"{name}: {region.count()} fill shapes too close to metal, {outside.count()} away from "
                              f"the changed regions, at {where}; the changed regions miss a change")
        print(f"no fill closer to metal than the kit's rules on any metal ({elapsed()})")

        # Local density of the kit's windows around the changes
        size = um(rules["MFil_h_w"], layout)
        low, high = rules["MFil_h"], rules["MFil_k"]
        failed = []
        for name in sorted(windows):
            number, prefix, _ = METALS[name]
            if prefix != "MFil":
                continue
            for box in density_windows(layout, [windows[name]], die, size):
                before, after = coverage(base, base_top, number, box), coverage(layout, top, number, box)
                print(f"{name} density in {box.to_dtype(layout.dbu)}: {100 * before:.3f}% -> {100 * after:.3f}%")
                if not low <= after <= high:
                    failed.append(f"{name} density {100 * after:.2f}% in {box.to_dtype(layout.dbu)}")
        if failed:
            raise RefillError("outside the kit's local density limits: " + "; ".join(failed))

        names = [cell.name for cell in layout.each_cell()]
        if len(set(names)) != len(names):
            raise RefillError("the result has two cells of one name")
    except RefillError as error:
        print(f"eco_refill: {error}")
        return 1

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(arguments.output, options)
    print(f"sealed GDS written to {arguments.output} ({elapsed()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
