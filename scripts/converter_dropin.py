# ----------------------------------------------------------------------------
# converter_dropin.py  Converter stand-in dropped into the chip and checked
# ----------------------------------------------------------------------------

# Run inside OpenROAD's Python, which also loads KLayout's module:
#   openroad -python -exit scripts/converter_dropin.py --database DB --gds GDS \
#     --lef views/dual_adc.lef --out DIR [--window UM] [--workers N]
# A DEF may stand for the database and for the GDS. It is then read with the
# LEFs of --lefs, technology LEF first.

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as rdb
import odb

KIT_TECH = Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
DECK     = KIT_TECH / "drc" / "ihp-sg13g2.drc"

# Pins that the converter's own pads feed
PAD_USES    = ("ANALOG", "POWER", "GROUND")
PORT_PREFIX = "adc_"

# Obstruction plates keep the wide-metal spacing (Mn.f) from every pin on
# their layer, so that each pin of the stand-in stays a net of its own.
PIN_CLEARANCE_UM = 0.6

# The stand-in holds metal alone, so the deck runs its back-end, pin,
# forbidden-layer and geometry tables. Front-end rules see no change.
DECK_FOLDERS = ("beol", "pin", "forbidden", "geometry")

# Layers that mark areas rather than draw them
MARKER_PURPOSES = ("boundary", "nofill")
MARKER_LAYERS   = ("NoMetFiller.drawing",)

ORIENTATIONS = {
    "R0":    (1, 0, 0, 1),   "R90":   (0, -1, 1, 0),  "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
    "MY":    (-1, 0, 0, 1),  "MX":    (1, 0, 0, -1),  "MXR90": (0, 1, 1, 0),  "MYR90": (0, -1, -1, 0),
}
KLAYOUT_ORIENTATIONS = {
    "R0": kdb.Trans.R0, "R90": kdb.Trans.R90, "R180": kdb.Trans.R180, "R270": kdb.Trans.R270,
    "MX": kdb.Trans.M0, "MY": kdb.Trans.M90, "MXR90": kdb.Trans.M45, "MYR90": kdb.Trans.M135,
}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}", flush=True)


def stop(text):
    fail(text)
    print("CONVERTER DROP-IN FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

class Abstract:
    def __init__(self):
        self.name = None
        self.width = self.height = None
        self.pins = {}
        self.obstructions = []


def read_abstract(path):
    """The LEF macro: size, each pin's use and ports, and the obstructions."""
    text = re.sub(r"#.*", "", Path(path).read_text()).replace(";", " ; ")
    words = text.split()
    abstract = Abstract()
    at = 0
    pin = port = None
    layer = None
    in_obstruction = False
    while at < len(words):
        word = words[at]
        if word == "MACRO" and abstract.name is None:
            abstract.name = words[at + 1]
            at += 2
            continue
        if word == "SIZE":
            abstract.width, abstract.height = float(words[at + 1]), float(words[at + 3])
            at += 4
            continue
        if word == "PIN":
            pin = {"use": "SIGNAL", "ports": []}
            abstract.pins[words[at + 1]] = pin
            at += 2
            continue
        if word == "USE" and pin is not None:
            pin["use"] = words[at + 1]
        elif word == "PORT":
            port = []
            pin["ports"].append(port)
        elif word == "OBS":
            in_obstruction, pin, port = True, None, None
        elif word == "LAYER":
            layer = words[at + 1]
        elif word == "RECT":
            box = tuple(float(value) for value in words[at + 1:at + 5])
            if in_obstruction:
                abstract.obstructions.append((layer, box))
            elif port is not None:
                port.append((layer, box))
            at += 5
            continue
        elif word == "END" and at + 1 < len(words) and pin is not None and words[at + 1] in abstract.pins:
            pin = port = None
        elif word == "END" and at + 1 < len(words) and words[at + 1] == abstract.name:
            break
        at += 1
    if abstract.name is None or abstract.width is None:
        stop(f"{path} holds no macro with a size")
    return abstract


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def read_database(path, lefs):
    if not Path(path).is_file():
        stop(f"no database at {path}")
    database = odb.dbDatabase.create()
    try:
        if Path(path).suffix == ".def":
            for lef in lefs:
                odb.read_lef(database, lef)
            odb.read_def(database.getTech(), path)
        else:
            odb.read_db(database, path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        stop(f"{path} holds no design")
    return database.getChip().getBlock()


def placed(inst, box):
    """A master box (x0, y0, x1, y1 in database units) in die coordinates."""
    transform = inst.getTransform()
    offset_x, offset_y = transform.getOffset()
    a, b, c, d = ORIENTATIONS[transform.getOrient()]
    corners = [(box[0], box[1]), (box[2], box[3])]
    xs = [a * x + b * y + offset_x for x, y in corners]
    ys = [c * x + d * y + offset_y for x, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def shape_piece(shape):
    """One wire segment or via as (layer, box) pairs in die coordinates."""
    if not shape.isVia():
        return [(shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))]
    via = shape.getTechVia()
    if via is None:
        via = shape.getVia() if hasattr(shape, "getVia") else shape.getBlockVia()
    x, y = shape.getViaXY()
    return [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes()]


def net_pieces(net):
    pieces = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            step = odb.dbWirePathShape()
            while paths.getNextShape(step):
                pieces.append(shape_piece(step.shape))
                step = odb.dbWirePathShape()
            path = odb.dbWirePath()
    for swire in net.getSWires():
        for box in swire.getWires():
            pieces.append(shape_piece(box))
    return pieces


def components(pieces):
    """Groups of pieces joined by shapes that touch on one layer."""
    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(pieces)):
        for second in range(first + 1, len(pieces)):
            if root(first) == root(second):
                continue
            if any(layer_a == layer_b and touching(box_a, box_b)
                   for layer_a, box_a in pieces[first] for layer_b, box_b in pieces[second]):
                parent[root(first)] = root(second)
    return [root(index) for index in range(len(pieces))]


def check_master(block, converter, abstract):
    """The database's converter has the outline and pins of the LEF given."""
    master = converter.getMaster()
    dbu = block.getDbUnitsPerMicron()
    if (master.getWidth(), master.getHeight()) != (round(abstract.width * dbu), round(abstract.height * dbu)):
        fail(f"{master.getName()} is {master.getWidth() / dbu} x {master.getHeight() / dbu} um in the database, "
             f"{abstract.width} x {abstract.height} um in the LEF")
    in_database = sorted((mterm.getName(), box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                         for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry())
    in_lef = sorted((name, layer, *(round(value * dbu) for value in box))
                    for name, pin in abstract.pins.items() for port in pin["ports"] for layer, box in port)
    if in_database != in_lef:
        moved = sorted({entry[0] for entry in set(in_database) ^ set(in_lef)})
        fail(f"the database's {master.getName()} differs from the LEF at pins {', '.join(moved)}")


def check_joins(block, converter, abstract):
    """Each pad-fed pin of the converter joined to its pads by its own route alone."""
    dbu = block.getDbUnitsPerMicron()
    checked = {}
    rows = []
    for name, pin in abstract.pins.items():
        if pin["use"] not in PAD_USES:
            continue
        iterm = converter.findITerm(name)
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            fail(f"converter pin {name} is on no net")
            continue

        # members: the converter pin and one pad for each of its ports
        others = [member for member in net.getITerms() if member.getInst() != converter]
        for member in others:
            if not member.getInst().getMaster().isPad():
                fail(f"{net.getName()} also reaches {member.getInst().getName()}/{member.getMTerm().getName()}, "
                     f"a {member.getInst().getMaster().getName()}")
        pads = [member for member in others if member.getInst().getMaster().isPad()]
        if len(pads) != len(pin["ports"]):
            fail(f"{net.getName()} reaches {len(pads)} pads for the {len(pin['ports'])} ports of {name}")
        for port in net.getBTerms():
            fail(f"{net.getName()} is also the chip port {port.getName()}")

        # each pad's bond side carries the chip port of the converter pin
        for member in pads:
            for outer in member.getInst().getITerms():
                outer_net = outer.getNet()
                if (outer.getMTerm().getName() == member.getMTerm().getName() or outer_net is None
                        or outer.getMTerm().getSigType() in ("POWER", "GROUND")):
                    continue
                ports = [port.getName() for port in outer_net.getBTerms()]
                if not any(port.startswith(PORT_PREFIX + name) for port in ports):
                    fail(f"pad {member.getInst().getName()} bonds to {ports or 'no port'}, not {PORT_PREFIX}{name}")
                strangers = [entry for entry in outer_net.getITerms() if entry.getInst() != member.getInst()
                             and entry.getInst().getMaster().getType() != "COVER"]
                for entry in strangers:
                    fail(f"{outer_net.getName()} at the bond side of {member.getInst().getName()} also reaches "
                         f"{entry.getInst().getName()}/{entry.getMTerm().getName()}")

        # Each pad is routed to a port of the pin. The ports of a pin meet
        # only inside the converter, so each may end a route of its own.
        route = net_pieces(net)
        pad_shapes = [[(layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                       for layer, box in member.getGeometries()] for member in pads]
        port_shapes = [[(box.getTechLayer().getName(),
                         placed(converter, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                        for box in mpin.getGeometry()] for mpin in iterm.getMTerm().getMPins()]
        terminals = pad_shapes + port_shapes
        if not route:
            fail(f"{net.getName()} has no route")
        else:
            groups = components(terminals + route)
            names = [f"{member.getInst().getName()}/{member.getMTerm().getName()}" for member in pads]
            names += [f"{name} port {index + 1}" for index in range(len(port_shapes))]
            for group in sorted(set(groups)):
                held = [at for at, found in enumerate(groups[:len(terminals)]) if found == group]
                if not any(at < len(pad_shapes) for at in held) or not any(at >= len(pad_shapes) for at in held):
                    loose = ", ".join(names[at] for at in held) or \
                        f"{groups[len(terminals):].count(group)} route shapes alone"
                    fail(f"{net.getName()} leaves {loose} without a pad-to-pin route")
        layers = sorted({layer for piece in route for layer, _ in piece})
        checked[net.getName()] = [shape for piece in route + terminals for shape in piece]
        rows.append((name, net.getName(), ", ".join(member.getInst().getName() for member in pads),
                     len(route), " ".join(layers)))

    print(f"{'pin':9} {'net':18} {'pads':38} {'shapes':>6}  layers")
    for row in rows:
        print(f"{row[0]:9} {row[1]:18} {row[2]:38} {row[3]:6d}  {row[4]}")
    check_strangers(block, checked, dbu)


def check_strangers(block, checked, dbu):
    """No shape of another net, and no other pin, touches a checked net."""
    everything = [box for shapes in checked.values() for _, box in shapes]
    if not everything:
        return
    area = (min(box[0] for box in everything) - 1, min(box[1] for box in everything) - 1,
            max(box[2] for box in everything) + 1, max(box[3] for box in everything) + 1)
    strangers = []
    for net in block.getNets():
        if net.getName() in checked:
            continue
        for piece in net_pieces(net):
            for layer, box in piece:
                if touching(area, box):
                    strangers.append((net.getName(), layer, box))
    for inst in block.getInsts():
        box = inst.getBBox()
        if not touching(area, (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getName() in checked:
                continue
            owner = net.getName() if net is not None else "no net"
            for layer, rect in iterm.getGeometries():
                shape = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                if touching(area, shape):
                    strangers.append((f"{inst.getName()}/{iterm.getMTerm().getName()} ({owner})",
                                      layer.getName(), shape))
    for name, shapes in checked.items():
        met = set()
        for stranger, layer, box in strangers:
            if stranger in met:
                continue
            if any(layer == own_layer and touching(box, own_box) for own_layer, own_box in shapes):
                met.add(stranger)
                fail(f"{name} touches {stranger} on {layer} at "
                     f"({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) to ({box[2] / dbu:.2f}, {box[3] / dbu:.2f}) um")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def kit_layers():
    """Layer names of the kit's KLayout layer table: {"Metal3.pin": (30, 2)}."""
    layers = {}
    for entry in ElementTree.parse(KIT_TECH / "sg13g2.lyp").iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        found = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if name and found:
            layers[name] = (int(found.group(1)), int(found.group(2)))
    if not layers:
        stop(f"no layer in {KIT_TECH / 'sg13g2.lyp'}")
    return layers


def read_layout(path, lefs):
    if not Path(path).is_file():
        stop(f"no layout at {path}")
    options = kdb.LoadLayoutOptions()
    if Path(path).suffix == ".def":
        # Macros stay empty cells, as in a streamed chip
        config = options.lefdef_config
        config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
        config.map_file = str(KIT_TECH / "sg13g2.map")
        config.read_lef_with_def = False
        config.macro_resolution_mode = 2
    layout = kdb.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        stop(f"cannot read {path}: {str(error)[:200]}")
    for cell in layout.each_cell():
        cell.ghost_cell = False
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def converter_instance(layout, top, block, converter, abstract):
    """The converter's cell and its one placement, held to the database's."""
    cell = layout.cell(abstract.name)
    if cell is None:
        stop(f"the layout has no cell {abstract.name}")
    if not cell.bbox().empty() or cell.child_instances():
        stop(f"cell {abstract.name} already holds a layout; the stand-in goes only into the empty abstract")
    placements = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
    if len(placements) != 1:
        stop(f"the top cell places {abstract.name} {len(placements)} times")
    trans = placements[0].trans
    dbu = block.getDbUnitsPerMicron()
    offset_x, offset_y = converter.getTransform().getOffset()
    if (placements[0].is_complex() or trans.rot != KLAYOUT_ORIENTATIONS[converter.getOrient()].rot
            or abs(trans.disp.x * layout.dbu - offset_x / dbu) > layout.dbu / 2
            or abs(trans.disp.y * layout.dbu - offset_y / dbu) > layout.dbu / 2):
        fail(f"{abstract.name} stands at {trans} in the layout, at {converter.getOrient()} "
             f"({offset_x / dbu}, {offset_y / dbu}) in the database")
    return cell, placements[0]


def draw_stand_in(layout, cell, abstract, layers):
    """Outline, pins with labels, and obstruction plates as drawn metal."""
    def index(name):
        if name not in layers:
            stop(f"the kit's layer table has no {name}")
        return layout.layer(*layers[name])

    def box(rect):
        return kdb.DBox(*rect).to_itype(layout.dbu)

    cell.shapes(index("prBoundary.boundary")).insert(box((0, 0, abstract.width, abstract.height)))
    pins = {}
    for name, pin in abstract.pins.items():
        for port in pin["ports"]:
            for layer, rect in port:
                shape = box(rect)
                cell.shapes(index(f"{layer}.drawing")).insert(shape)
                cell.shapes(index(f"{layer}.pin")).insert(shape)
                cell.shapes(index(f"{layer}.text")).insert(kdb.Text(name, kdb.Trans(shape.center().to_v())))
                pins.setdefault(layer, kdb.Region()).insert(shape)
    clearance = round(PIN_CLEARANCE_UM / layout.dbu)
    plates = {}
    for layer, rect in abstract.obstructions:
        plate = kdb.Region(box(rect)) - pins.get(layer, kdb.Region()).sized(clearance)
        cell.shapes(index(f"{layer}.drawing")).insert(plate)
        plates[layer] = plates.get(layer, 0) + plate.area() * layout.dbu ** 2
    return pins, plates


def check_boundary(layout, top, cell, outline, keep_out, pins, layers):
    """Nothing of the chip inside the outline but its wires onto pins, and each layer's gap to it."""
    names = {value: name for name, value in layers.items()}
    band = outline.enlarged(keep_out, keep_out)
    nearest, on_pins = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        if name.split(".")[-1] in MARKER_PURPOSES or name in MARKER_LAYERS:
            continue
        shapes = top.begin_shapes_rec_touching(index, band)
        shapes.unselect_cells([cell.cell_index()])
        chip = kdb.Region(shapes)
        if chip.is_empty():
            continue
        # Wires may end on a pin and overlap it, and nowhere else meet the outline
        base, _, purpose = name.partition(".")
        exempt = pins.get(base, kdb.Region()) if purpose in ("drawing", "pin") else kdb.Region()
        inside = (chip & kdb.Region(outline)) - exempt
        contact = (chip.edges() & kdb.Region(outline).edges()).outside_part(exempt.sized(1))
        if not inside.is_empty() or not contact.is_empty():
            spot = (inside.bbox() + contact.bbox()).to_dtype(layout.dbu)
            fail(f"the chip's {name} meets the converter outline off its pins: {inside.count()} shapes inside, "
                 f"{contact.count()} edges on it, within {spot}")
        meeting = chip.interacting(kdb.Region(outline.enlarged(1, 1))).count()
        if meeting:
            on_pins.append(f"{name} {meeting}")
        gap = min((box_gap(polygon.bbox(), outline) for polygon in (chip - kdb.Region(outline)).each()),
                  default=None)
        if gap is not None:
            nearest.append((gap * layout.dbu, name))
    print(f"chip shapes meeting the outline: {', '.join(on_pins) or 'none'}")
    print("nearest chip shape outside the outline, by layer (um):")
    for gap, name in sorted(nearest):
        print(f"  {name:24} {gap:8.3f}")


def box_gap(box, outline):
    dx = max(0, outline.left - box.right, box.left - outline.right)
    dy = max(0, outline.bottom - box.top, box.bottom - outline.top)
    return math.hypot(dx, dy)


# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

def deck_tables():
    """Table names of the deck's folders that the stand-in can touch, as the deck spells them."""
    tables = []
    for folder in DECK_FOLDERS:
        files = sorted((DECK.parent / "rule_decks" / folder).glob("*.drc"))
        if not files:
            stop(f"the kit's deck has no {folder} rules under {DECK.parent / 'rule_decks'}")
        for file in files:
            names = [name for name in re.findall(r"TABLES\.include\?\('(\w+)'\)", file.read_text()) if name != "main"]
            if not names:
                stop(f"{file} names no table")
            tables.append(names[0])
    return tables


def run_deck(gds, top_name, tables, report, log, mode, minutes):
    """One run of the kit's deck on some tables, with the recommended rules, as sign-off runs it."""
    switches = {"input": Path(gds).resolve(), "report": Path(report).resolve(), "log": os.devnull,
                "topcell": top_name, "run_mode": mode, "threads": 1, "no_recommended": "false",
                "no_feol": "true", "no_beol": "true", "no_pin": "true", "no_forbidden": "true",
                "no_offgrid": "true", "no_angle": "true", "tables": " ".join(tables)}
    command = ["klayout", "-b", "-r", str(DECK)] + [word for key, value in switches.items()
                                                     for word in ("-rd", f"{key}={value}")]
    start = time.monotonic()
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=minutes * 60)
        except subprocess.TimeoutExpired:
            return f"timed out after {minutes} min", time.monotonic() - start
    text = Path(log).read_text()
    if done.returncode != 0:
        return f"klayout ended with {done.returncode}", time.monotonic() - start
    if f"KLayout DRC run for tables '{' '.join(tables)}' completed" not in text:
        return "the deck did not report its tables completed", time.monotonic() - start
    return None, time.monotonic() - start


def in_top(database, cell, box, top_name):
    """A marker box of a cell at each of its places in the top cell."""
    if cell.name() == top_name:
        return [box]
    references = list(cell.each_reference())
    if not references:
        raise RuntimeError(f"a marker lies in cell {cell.name()}, which the report does not place")
    return [found for reference in references
            for found in in_top(database, database.cell_by_id(reference.parent_cell_id),
                                box.transformed(reference.trans), top_name)]


def read_markers(report, top_name):
    """(rule, bounding box in um in the top cell) of every marker."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    if database.top_cell_name != top_name:
        raise RuntimeError(f"{report} reports on {database.top_cell_name}, not {top_name}")
    markers = []
    for item in database.each_item():
        cell = database.cell_by_id(item.cell_id())
        rule = database.category_by_id(item.category_id()).name()
        boxes = []
        for value in item.each_value():
            for kind in ("box", "polygon", "edge", "edge_pair", "path"):
                if getattr(value, f"is_{kind}")():
                    found = getattr(value, kind)()
                    boxes.append(found if kind == "box" else found.bbox())
                    break
        if not boxes:
            raise RuntimeError(f"{report} has a marker of {rule} with no shape")
        total = boxes[0]
        for box in boxes[1:]:
            total = total + box
        markers += [(rule.strip("'\""), box) for box in in_top(database, cell, total, top_name)]
    return markers


def check_rules(gds, top_name, out, workers, mode, minutes, region, window):
    tables = deck_tables()
    groups = [tables[at::workers] for at in range(workers)]
    groups = [group for group in groups if group]
    folder = out / "drc"
    folder.mkdir(parents=True, exist_ok=True)
    print(f"kit deck {DECK.name} in {mode} mode on {len(tables)} tables in {len(groups)} runs: "
          f"{' '.join(tables)}", flush=True)

    def one(at):
        report, log = folder / f"part{at}.lyrdb", folder / f"part{at}.log"
        report.unlink(missing_ok=True)
        problem, seconds = run_deck(gds, top_name, groups[at], report, log, mode, minutes)
        return at, problem, seconds

    markers = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(groups)) as pool:
        for at, problem, seconds in pool.map(one, range(len(groups))):
            log = folder / f"part{at}.log"
            if problem:
                fail(f"deck run {at} ({' '.join(groups[at])}) could not finish: {problem}; see {log}")
                continue
            try:
                found = read_markers(folder / f"part{at}.lyrdb", top_name)
            except (RuntimeError, OSError) as error:
                fail(f"deck run {at} left no readable report: {error}")
                continue
            print(f"  run {at}: {len(found):5d} markers in {seconds:7.0f} s  ({' '.join(groups[at])})", flush=True)
            markers += found

    # A window cuts shapes at its edge, and the deck marks the cut ends
    near, far, cut = {}, {}, {}
    inner = window.enlarged(-0.01, -0.01) if window is not None else None
    for rule, box in markers:
        if box.overlaps(region) or box.touches(region):
            side = near
        elif inner is not None and not box.inside(inner):
            side = cut
        else:
            side = far
        side.setdefault(rule, []).append(box)
    for rule, boxes in sorted(near.items()):
        fail(f"{len(boxes)} markers of {rule} touch the converter or its keep-out, first at {boxes[0]}")
    for rule, boxes in sorted(far.items()):
        print(f"note: {len(boxes)} markers of {rule} away from the converter, first at {boxes[0]}")
    if cut:
        print(f"note: {sum(len(boxes) for boxes in cut.values())} markers on the window's edge "
              f"({', '.join(sorted(cut))}) are shapes cut by the window")
    return [sum(len(boxes) for boxes in side.values()) for side in (near, far, cut)]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Drop a stand-in of the converter into the chip and check it")
    parser.add_argument("--database", required=True, help="routed chip: .odb, or .def with --lefs")
    parser.add_argument("--gds", required=True, help="chip layout with the converter as an empty cell (.gds or .def)")
    parser.add_argument("--lef", required=True, help="the converter's abstract")
    parser.add_argument("--lefs", nargs="*", default=[], help="technology and cell LEFs for a DEF input")
    parser.add_argument("--out", required=True, help="folder for the merged layout and the deck's reports")
    parser.add_argument("--window", type=float, default=100.0,
                        help="um kept around the outline for the deck; 0 checks the whole chip")
    parser.add_argument("--keep-out", type=float, default=30.0, help="um around the outline held to the deck")
    parser.add_argument("--workers", type=int, default=4, help="deck runs at a time")
    parser.add_argument("--mode", choices=("flat", "deep"), default="flat",
                        help="the deck's run mode: flat as sign-off runs it, deep for the whole chip")
    parser.add_argument("--minutes", type=float, default=180.0, help="time allowed to each deck run")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lefs = arguments.lefs + [arguments.lef]
    start = time.monotonic()

    # ------------------------------------------------------------------------
    # Pads and routes in the database
    # ------------------------------------------------------------------------

    abstract = read_abstract(arguments.lef)
    block = read_database(arguments.database, lefs)
    converters = [inst for inst in block.getInsts() if inst.getMaster().getName() == abstract.name]
    if len(converters) != 1:
        stop(f"{len(converters)} instances of {abstract.name} in {arguments.database}")
    converter = converters[0]
    print(f"{converter.getName()} ({abstract.name}) at {converter.getOrient()} "
          f"{[value / block.getDbUnitsPerMicron() for value in converter.getTransform().getOffset()]} um")
    check_master(block, converter, abstract)
    check_joins(block, converter, abstract)
    print(f"database checked ({time.monotonic() - start:.0f} s)", flush=True)

    # ------------------------------------------------------------------------
    # Stand-in layout in the chip
    # ------------------------------------------------------------------------

    layers = kit_layers()
    layout, top = read_layout(arguments.gds, lefs)
    cell, placement = converter_instance(layout, top, block, converter, abstract)
    pins, plates = draw_stand_in(layout, cell, abstract, layers)
    print("stand-in plates (um2): " + ", ".join(f"{layer} {area:.0f}" for layer, area in plates.items()))
    outline = kdb.Box(0, 0, round(abstract.width / layout.dbu), round(abstract.height / layout.dbu)) \
        .transformed(placement.trans)
    placed_pins = {layer: region.transformed(placement.trans) for layer, region in pins.items()}
    keep_out = round(arguments.keep_out / layout.dbu)
    check_boundary(layout, top, cell, outline, keep_out, placed_pins, layers)

    if arguments.window > 0:
        window = outline.enlarged(round(arguments.window / layout.dbu), round(arguments.window / layout.dbu))
        checked = layout.cell(layout.clip(top.cell_index(), window))
        checked.name = f"{top.name}_window"
    else:
        checked = top
    gds = out / f"{checked.name}_dropin.gds"
    options = kdb.SaveLayoutOptions()
    options.format, options.write_context_info = "GDS2", False
    checked.write(str(gds), options)
    top_name = checked.name
    region = outline.enlarged(keep_out, keep_out).to_dtype(layout.dbu)
    window = window.to_dtype(layout.dbu) if arguments.window > 0 else None
    print(f"merged layout {gds} ({time.monotonic() - start:.0f} s)", flush=True)
    del layout, top, cell, checked

    # ------------------------------------------------------------------------
    # Kit's deck on the merged layout
    # ------------------------------------------------------------------------

    near, far, cut = check_rules(gds, top_name, out, max(1, arguments.workers), arguments.mode, arguments.minutes,
                                 region, window)
    print(f"deck markers: {near} at the converter and its keep-out, {far} elsewhere, {cut} on the window's edge "
          f"({time.monotonic() - start:.0f} s)")
    print(f"CONVERTER DROP-IN {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
