# ----------------------------------------------------------------------------
# check_current_density.py  Supply currents against the LEF's DC limits
# ----------------------------------------------------------------------------

# Run inside OpenROAD's Python:
#   openroad -python -exit scripts/check_current_density.py DATABASE NET.current.csv ...
# DATABASE is the .odb that the currents were solved on, or a .def read with
# the platform's LEFs. Each csv holds the solver's segments in amperes.

import collections
import csv
import os
import re
import sys

import odb

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
TECH_LEF     = os.path.join(PLATFORM_LEF, "sg13g2_tech.lef")
BUCKET_UM    = 20.0

# The solver merges the nodes of a via array that lie closer than its node
# spacing (ten tracks of the layer, at most 10 um), so the two ends of a via
# segment may sit up to half that spacing from the cuts they stand for.
NODE_SPACING_TRACKS = 10
NODE_SPACING_UM     = 10.0

failures = []


def fail(text):
    print(f"FAIL check_current_density: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Limits from the technology LEF
# ----------------------------------------------------------------------------

# Routing layers in mA per um of width, cut layers in mA per cut
def read_limits(path):
    limits = {}
    layer = None
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2].rstrip(";"))
    return limits


# ----------------------------------------------------------------------------
# Conductors of each supply net
# ----------------------------------------------------------------------------

class Buckets:
    def __init__(self, step):
        self.step = step
        self.table = collections.defaultdict(list)

    def add(self, entry, x_min, y_min, x_max, y_max):
        for bx in range(x_min // self.step, x_max // self.step + 1):
            for by in range(y_min // self.step, y_max // self.step + 1):
                self.table[(bx, by)].append(entry)

    def near(self, x_min, y_min, x_max, y_max):
        found = {}
        for bx in range(x_min // self.step, x_max // self.step + 1):
            for by in range(y_min // self.step, y_max // self.step + 1):
                for entry in self.table.get((bx, by), ()):
                    found[id(entry)] = entry
        return found.values()


# The shapes that the solver builds its grid from: the net's special wires
# and the metal of their vias, the pins of every instance on the net (cells,
# memories, the partition and the pad ring) and the net's own pins
class Conductors:
    def __init__(self, block, tech, net):
        self.dbu = block.getDbUnitsPerMicron()
        step = int(BUCKET_UM * self.dbu)
        self.metal = collections.defaultdict(lambda: Buckets(step))
        self.arrays = collections.defaultdict(lambda: Buckets(step))
        self.reach = {}
        for layer in tech.getLayers():
            if layer.getType() == "ROUTING":
                spacing = min(NODE_SPACING_UM * self.dbu, NODE_SPACING_TRACKS * max(1, layer.getPitch()))
                self.reach[layer.getName()] = int(spacing) // 2

        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add_metal(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for iterm in net.getITerms():
            if not iterm.getInst().isPlaced():
                continue
            for layer, rect in iterm.getGeometries():
                self.add_metal(layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer() is not None:
                        self.add_metal(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    def add_metal(self, layer, x_min, y_min, x_max, y_max):
        if layer.getType() != "ROUTING":
            return
        self.metal[layer.getName()].add((x_min, y_min, x_max, y_max), x_min, y_min, x_max, y_max)

    def add_via(self, box):
        via = box.getBlockVia() or box.getTechVia()
        x, y = box.getViaXY()
        cuts = collections.defaultdict(list)
        for via_box in via.getBoxes():
            layer = via_box.getTechLayer()
            x_min, y_min, x_max, y_max = x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax()
            if layer.getType() == "CUT":
                cuts[layer.getName()].append(((x_min + x_max) // 2, (y_min + y_max) // 2))
            else:
                self.add_metal(layer, x_min, y_min, x_max, y_max)
        for layer, centres in cuts.items():
            xs = [centre[0] for centre in centres]
            ys = [centre[1] for centre in centres]
            array = {"box": (min(xs), min(ys), max(xs), max(ys)), "cuts": centres, "segments": []}
            self.arrays[layer].add(array, *array["box"])

    # A segment of a routing layer is judged by the narrowest conductor along
    # its path. Each stretch between two shape edges is given the widest
    # single shape that holds it end to end, measured across the segment's
    # main axis as the solver does, and the segment takes the narrowest of its
    # stretches. Shapes that overlap are never added together, so a conductor
    # is at least as wide as the width taken. A stretch that no shape holds
    # leaves the segment unmatched.
    def width(self, layer, x0, y0, x1, y1):
        along_x = abs(x1 - x0) > abs(y1 - y0)
        spans = []
        for box in self.metal[layer].near(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
            span = clip(box, x0, y0, x1, y1)
            if span:
                spans.append((span[0], span[1], box[3] - box[1] if along_x else box[2] - box[0]))
        if not spans:
            return 0
        if (x0, y0) == (x1, y1):
            return max(span[2] for span in spans)
        edges = sorted({0.0, 1.0} | {value for span in spans for value in span[:2]})
        narrowest = None
        for low, high in zip(edges, edges[1:]):
            held = [span[2] for span in spans if span[0] <= low and span[1] >= high]
            if not held:
                return 0
            narrowest = max(held) if narrowest is None else min(narrowest, max(held))
        return narrowest

    # Via arrays of the cut layer within the solver's merge reach of both ends
    def array_of(self, cut, lower, upper, x0, y0, x1, y1):
        reach0, reach1 = self.reach[lower], self.reach[upper]
        margin = max(reach0, reach1)
        best = None
        for array in self.arrays[cut].near(min(x0, x1) - margin, min(y0, y1) - margin,
                                           max(x0, x1) + margin, max(y0, y1) + margin):
            gap0 = distance(array["box"], x0, y0)
            gap1 = distance(array["box"], x1, y1)
            if gap0 <= reach0 and gap1 <= reach1 and (best is None or gap0 + gap1 < best[0]):
                best = (gap0 + gap1, array)
        return best[1] if best else None


# Part of the segment from (x0, y0) to (x1, y1) inside a box, as fractions of its length
def clip(box, x0, y0, x1, y1):
    low, high = 0.0, 1.0
    for start, delta, box_low, box_high in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
        if delta == 0:
            if start < box_low or start > box_high:
                return None
            continue
        enter, leave = (box_low - start) / delta, (box_high - start) / delta
        if enter > leave:
            enter, leave = leave, enter
        low, high = max(low, enter), min(high, leave)
        if low > high:
            return None
    return low, high


def distance(box, x, y):
    return max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0)


def cut_between(tech, lower, upper):
    for layer in tech.getLayers():
        if layer.getType() == "CUT" and layer.getLowerLayer() and layer.getUpperLayer():
            if (layer.getLowerLayer().getName(), layer.getUpperLayer().getName()) == (lower, upper):
                return layer.getName()
    return None


# Segments of one via array share its cuts. Each cut goes to the segment whose
# two ends lie nearest to it, and a segment left without a cut is given one.
def share_cuts(array):
    def gap(centre, segment):
        return (max(abs(centre[0] - segment[0]), abs(centre[1] - segment[1]))
                + max(abs(centre[0] - segment[2]), abs(centre[1] - segment[3])))

    count = collections.Counter()
    for centre in array["cuts"]:
        count[min(range(len(array["segments"])), key=lambda index: gap(centre, array["segments"][index]))] += 1
    return [max(1, count[index]) for index in range(len(array["segments"]))]


# ----------------------------------------------------------------------------
# Segments against the limits
# ----------------------------------------------------------------------------

def check_net(block, tech, limits, path, worst):
    net_name = re.sub(r"\.current\.csv$", "", os.path.basename(path))
    net = block.findNet(net_name)
    if net is None:
        fail(f"{path}: no net {net_name} in the database")
    conductors = Conductors(block, tech, net)
    dbu = conductors.dbu
    with open(path) as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2 or len(rows[0]) != 7:
        fail(f"{path}: not a table of segments and currents")

    judged = []
    unmatched = []
    arrays = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            x0, y0, x1, y1 = (int(round(float(value) * dbu)) for value in (row[1], row[2], row[4], row[5]))
            amps = abs(float(row[6]))
        except (ValueError, IndexError):
            fail(f"{path} line {number}: cannot read {','.join(row)}")
        lower, upper = row[0], row[3]
        if lower == upper:
            if lower not in conductors.reach:
                fail(f"{path} line {number}: {lower} is not a routing layer")
            width = conductors.width(lower, x0, y0, x1, y1)
            if width <= 0:
                unmatched.append((amps, row))
                continue
            judged.append((lower, 1e3 * amps / (width / dbu), "mA/um", amps, f"{width / dbu:.3f} um", row))
            continue

        cut = cut_between(tech, lower, upper)
        if cut is None:
            lower, upper, x0, y0, x1, y1 = upper, lower, x1, y1, x0, y0
            cut = cut_between(tech, lower, upper)
        if cut is None or lower not in conductors.reach or upper not in conductors.reach:
            fail(f"{path} line {number}: no cut layer between the routing layers {lower} and {upper}")
        array = conductors.array_of(cut, lower, upper, x0, y0, x1, y1)
        if array is None:
            unmatched.append((amps, row))
            continue
        if not array["segments"]:
            arrays.append(array)
        array["segments"].append((x0, y0, x1, y1, amps, cut, row))

    for array in arrays:
        for (x0, y0, x1, y1, amps, cut, row), cuts in zip(array["segments"], share_cuts(array)):
            judged.append((cut, 1e3 * amps / cuts, "mA/cut", amps, f"{cuts} cut" + "s" * (cuts > 1), row))

    # Worst segment of each layer
    over = collections.defaultdict(list)
    for layer, density, unit, amps, width, row in judged:
        limit = limits.get(layer)
        if limit is None:
            fail(f"the technology LEF gives {layer} no DCCURRENTDENSITY")
        share = density / limit
        if layer not in worst or share > worst[layer][0]:
            worst[layer] = (share, net_name, row, amps, width, density, unit, limit)
        if share > 1.0:
            over[layer].append((share, density, unit, limit, row))
    for layer, entries in over.items():
        share, density, unit, limit, row = max(entries)
        failures.append(f"{net_name} {layer}: {len(entries)} segment{'s' * (len(entries) > 1)} over the limit, "
                        f"the worst {density:.4f} {unit} against {limit:g} "
                        f"at ({row[1]}, {row[2]}) to ({row[4]}, {row[5]})")

    print(f"{net_name}: {len(rows) - 1} segments, {len(judged)} judged, {len(unmatched)} on no conductor of the net")
    if unmatched:
        amps, row = max(unmatched, key=lambda entry: entry[0])
        failures.append(f"{net_name}: {len(unmatched)} segment{'s' * (len(unmatched) > 1)} on no conductor, "
                        f"the largest {1e3 * amps:.4f} mA on {row[0]} at ({row[1]}, {row[2]}) to ({row[4]}, {row[5]})")
    if not judged:
        failures.append(f"{net_name}: no segment judged")
    return len(judged)


def main():
    if len(sys.argv) < 3:
        fail("usage: check_current_density.py DATABASE NET.current.csv ...")
    for path in sys.argv[1:]:
        if not os.path.exists(path):
            fail(f"missing {path}")
    limits = read_limits(TECH_LEF)
    if not limits:
        fail(f"no DCCURRENTDENSITY in {TECH_LEF}")

    db = odb.dbDatabase.create()
    if sys.argv[1].endswith(".def"):
        odb.read_lef(db, TECH_LEF)
        odb.read_lef(db, os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef"))
        odb.read_def(db.getTech(), sys.argv[1])
    else:
        odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{sys.argv[1]} holds no design")

    worst = {}
    judged = 0
    for path in sys.argv[2:]:
        judged += check_net(block, db.getTech(), limits, path, worst)

    # Worst segment of each layer
    print(f"{'Layer':10s} {'Net':5s} {'From (um)':22s} {'To (um)':22s} {'Current':>10s} {'Width':>10s} "
          f"{'Density':>15s} {'Limit':>6s} {'Share':>7s}")
    order = [layer.getName() for layer in db.getTech().getLayers()]
    for layer in sorted(worst, key=order.index):
        share, net_name, row, amps, width, density, unit, limit = worst[layer]
        start, end = f"({row[1]}, {row[2]})", f"({row[4]}, {row[5]})"
        print(f"{layer:10s} {net_name:5s} {start:22s} {end:22s} {1e3 * amps:7.4f} mA {width:>10s} "
              f"{density:8.4f} {unit:6s} {limit:6g} {100 * share:6.1f}%")
    for text in failures:
        print(f"FAIL check_current_density: {text}")
    if failures:
        sys.exit(1)
    layer = max(worst, key=lambda name: worst[name][0])
    print(f"PASS check_current_density: all {judged} supply segments within the technology LEF's DC limits, "
          f"worst {100 * worst[layer][0]:.1f}% of the limit on {layer}")


try:
    main()
except Exception as error:
    fail(f"stopped by {type(error).__name__}: {error}")
