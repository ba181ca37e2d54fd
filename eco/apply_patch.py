# ----------------------------------------------------------------------------
# apply_patch.py  Logic patch onto spare cells of the routed chip
# ----------------------------------------------------------------------------
# Run inside OpenROAD's Python:
#   openroad -python -exit eco/apply_patch.py DATABASE PATCH OUT_DATABASE REPORT_FOLDER
# PATCH is the JSON of eco/logic_patch.py. Only connections change: no cell
# is added, removed, resized or moved, and the patch stops with a plain
# message where it would need that.

import collections
import json
import math
import os
import re
import sys

import odb

SPARE       = re.compile(r"^spare_(\d+)_(\w+)$")
TIES        = ("sg13g2_tiehi", "sg13g2_tielo")
SPARE_FLOP  = "sg13g2_sdfrbp_1"
REVISION    = re.compile(r"^u_packet_unit/u_revision_id/g_bit\\?\[(\d+)\\?\]\.u_(high|low)$")
TIE_PIN     = {"high": "L_HI", "low": "L_LO"}

# The kit's Liberty limits every output to eight loads.
MAX_FANOUT = 8

# Cells that pass a clock, reset or scan enable on unchanged
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def fail(text):
    print(f"FAIL apply_patch: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The database escapes the brackets of flattened names, a netlist does not.
def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def plain(name):
    return name.replace("\\", "")


def find_inst(block, name):
    inst = block.findInst(name) or block.findInst(escaped(name))
    if inst is None:
        fail(f"no instance {name}")
    return inst


def find_net(block, name):
    return block.findNet(name) or block.findNet(escaped(name))


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def tied(iterm, members):
    """The pin sits on a net that a tie cell of its own group drives, and nothing else drives."""
    net = iterm.getNet()
    if net is None:
        return False
    source = driver(net)
    return source is not None and source.getInst().getMaster().getName() in TIES \
        and source.getInst().getName() in members


def free_spares(block):
    groups = collections.defaultdict(list)
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            groups[int(match.group(1))].append(inst)
    free = []
    for group, cells in groups.items():
        members = {inst.getName() for inst in cells}
        for inst in cells:
            master = inst.getMaster().getName()
            if master in TIES:
                continue
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if all(tied(iterm, members) for iterm in inputs) and all(iterm.getNet() is None for iterm in outputs):
                free.append((group, inst))
    if not free:
        fail("the database holds no unused spare cell")
    return free


# ----------------------------------------------------------------------------
# Trees of clocks, resets and scan enables
# ----------------------------------------------------------------------------

def source_path(net):
    """Cells from a net back to the first cell that is no repeater, that cell included."""
    path = []
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        source = driver(net)
        if source is None:
            path.append(("port", net.getName()))
            break
        inst = source.getInst()
        path.append((inst.getMaster().getName(), inst.getName()))
        if not REPEATER.match(inst.getMaster().getName()):
            break
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return path


def tree_nets(root_net):
    """Every net that the root reaches through repeaters, with the number of inversions."""
    found = {}
    stack = [(root_net, 0)]
    while stack:
        net, inversions = stack.pop()
        if net.getId() in found:
            continue
        found[net.getId()] = (net, inversions)
        for load in loads(net):
            inst = load.getInst()
            master = inst.getMaster().getName()
            if not REPEATER.match(master):
                continue
            odd = 1 if master.startswith("sg13g2_inv") else 0
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    stack.append((output.getNet(), inversions + odd))
    return found.values()


def tree_root(net):
    """The net at the root of the repeater tree that feeds this one."""
    while True:
        source = driver(net)
        if source is None or not REPEATER.match(source.getInst().getMaster().getName()):
            return net
        inputs = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()


def nearest_tree_net(pin_net, near, want_sinks, label):
    """The nearest net of the same tree with the same polarity and room for one more load."""
    root = tree_root(pin_net)
    polarity = dict((net.getId(), inversions) for net, inversions in tree_nets(root))[pin_net.getId()]
    best = None
    for net, inversions in tree_nets(root):
        sinks = loads(net)
        if inversions != polarity or len(sinks) >= MAX_FANOUT:
            continue
        if want_sinks and not any(sink.getMTerm().getName() == want_sinks for sink in sinks):
            continue
        points = [centre(iterm.getInst()) for iterm in net.getITerms()]
        span = min(distance(point, near) for point in points)
        if best is None or span < best[0]:
            best = (span, net)
    if best is None:
        fail(f"no net of the {label} tree of {pin_net.getName()} has room for another load")
    return best[1]


# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

class Editor:
    def __init__(self, block):
        self.block = block
        self.touched = {}
        self.changes = []

    def net(self, name):
        net = find_net(self.block, name)
        if net is None:
            if not name.startswith("eco_"):
                fail(f"no net {name} in the database")
            net = odb.dbNet_create(self.block, name)
        return net

    def touch(self, net, why):
        if net is not None:
            self.touched.setdefault(net.getName(), why)

    def disconnect(self, inst, pin):
        iterm = inst.findITerm(pin)
        old = iterm.getNet()
        held = [thing for thing in (inst, old) if thing is not None and thing.isDoNotTouch()]
        for thing in held:
            thing.setDoNotTouch(False)
        iterm.disconnect()
        for thing in held:
            thing.setDoNotTouch(True)
        self.touch(old, f"loses {inst.getName()}/{pin}")
        self.changes.append((inst.getName(), pin, old.getName(), "-"))

    def connect(self, inst, pin, net):
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{inst.getName()} ({inst.getMaster().getName()}) has no pin {pin}")
        old = iterm.getNet()
        if old is not None and old.getId() == net.getId():
            return
        held = [thing for thing in (inst, old, net) if thing is not None and thing.isDoNotTouch()]
        for thing in held:
            thing.setDoNotTouch(False)
        if old is not None:
            iterm.disconnect()
            self.touch(old, f"loses {inst.getName()}/{pin}")
        iterm.connect(net)
        for thing in held:
            thing.setDoNotTouch(True)
        self.touch(net, f"gains {inst.getName()}/{pin}")
        self.changes.append((inst.getName(), pin, old.getName() if old is not None else "-", net.getName()))


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def place_cells(block, patch, free, editor):
    """Each patch cell takes the free spare of its type nearest to the cells it joins."""
    wanted = [(gate["name"], gate["cell"], gate["pins"]) for gate in patch["gates"]]
    for register in patch["registers"]:
        if register["kind"] == "new":
            wanted.append((register["name"], SPARE_FLOP, {"D": register["d_net"], "Q": register["q_net"]}))
    counts = collections.Counter(cell for _, cell, _ in wanted)
    available = collections.Counter(inst.getMaster().getName() for _, inst in free)
    for cell, count in counts.items():
        if available[cell] < count:
            fail(f"the patch needs {count} {cell} and {available[cell]} are free; a new cell would be needed")

    # Anchors: where an old net that a patch cell reads is driven, and where
    # a changed register takes its new input
    anchors = collections.defaultdict(list)
    for name, _, pins in wanted:
        for net_name in pins.values():
            net = find_net(block, net_name)
            if net is not None and driver(net) is not None:
                anchors[net_name] = [centre(driver(net).getInst())]
    for register in patch["registers"]:
        if register["kind"] == "changed":
            anchors[register["d_net"]].append(centre(find_inst(block, register["instance"])))

    # Each round places every patch cell at the mean of its anchors and of the
    # patch cells that share a net with it, as far as those are known.
    where = {}
    taken = {}
    for _ in range(4):
        taken = {}
        used = set()
        waiting = list(wanted)
        while waiting:
            progress = False
            for name, cell, pins in list(waiting):
                points = [point for net_name in pins.values() for point in anchors[net_name]]
                points += [where[other] for other, _, other_pins in wanted
                           if other != name and other in where and set(other_pins.values()) & set(pins.values())]
                if not points:
                    continue
                target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                choice = min((distance(centre(inst), target), group, inst.getName(), inst) for group, inst in free
                             if inst.getMaster().getName() == cell and inst.getName() not in used)
                used.add(choice[2])
                taken[name] = (choice[1], choice[3], target)
                where[name] = centre(choice[3])
                waiting.remove((name, cell, pins))
                progress = True
            if not progress:
                fail(f"patch cells {', '.join(name for name, _, _ in waiting)} join no placed cell")
    return wanted, taken


def join_register(block, editor, register, flop, report):
    """A new register's clock, reset and scan pins, joined to the trees of a like register."""
    like = find_inst(block, register["clock_like"])
    near = centre(flop)
    for pin, label, sink in (("CLK", "clock", "CLK"), ("RESET_B", "reset", "RESET_B"), ("SCE", "scan enable", None)):
        like_net = like.findITerm(pin).getNet()
        if like_net is None:
            fail(f"{like.getName()}/{pin} is open")
        net = nearest_tree_net(like_net, near, sink, label)
        gates_like = [cell for cell, _ in source_path(like_net) if not REPEATER.match(cell)]
        gates_here = [cell for cell, _ in source_path(net) if not REPEATER.match(cell)]
        if gates_like != gates_here:
            fail(f"the {label} net {net.getName()} comes from {gates_here}, not {gates_like}")
        editor.connect(flop, pin, net)
        report.append(f"{pin:8s} {net.getName()}  ({len(loads(net))} loads, source "
                      f"{' <- '.join(name for _, name in source_path(net))})")

    # Into a chain ahead of the nearest chained register of the same clock branch
    clock_root = tree_root(like.findITerm("CLK").getNet())
    branch = {net.getId() for net, _ in tree_nets(clock_root)}
    best = None
    for inst in block.getInsts():
        if SPARE.match(inst.getName()) or inst.getId() == flop.getId():
            continue
        scan_in = inst.findITerm("SCD")
        clock = inst.findITerm("CLK")
        if scan_in is None or clock is None or clock.getNet() is None or scan_in.getNet() is None:
            continue
        if clock.getNet().getId() not in branch:
            continue
        span = distance(centre(inst), near)
        if best is None or span < best[0]:
            best = (span, inst)
    if best is None:
        fail("no chained register shares the new register's clock branch")
    follower = best[1]
    chain_net = follower.findITerm("SCD").getNet()
    editor.connect(flop, "SCD", chain_net)
    editor.connect(follower, "SCD", editor.net(register["q_net"]))
    report.append(f"SCD      {chain_net.getName()}, and Q now feeds {follower.getName()}/SCD "
                  f"({best[0] / block.getDbUnitsPerMicron():.1f} um away)")


def switch_revision(block, editor, old, new, report):
    pairs = collections.defaultdict(dict)
    for inst in block.getInsts():
        match = REVISION.match(inst.getName())
        if match:
            pairs[int(match.group(1))][match.group(2)] = inst
    if len(pairs) != 8:
        fail(f"{len(pairs)} revision tie pairs found, not 8")
    for bit in range(8):
        before = "high" if (old >> bit) & 1 else "low"
        after = "high" if (new >> bit) & 1 else "low"
        if before == after:
            continue
        source = pairs[bit][before]
        target = pairs[bit][after]
        net = source.findITerm(TIE_PIN[before]).getNet()
        if net is None:
            fail(f"revision bit {bit}: {source.getName()} drives no net")
        # The open tie keeps a net of its own with no load, as synthesis gave it.
        open_net = target.findITerm(TIE_PIN[after]).getNet()
        if open_net is not None and len(open_net.getITerms()) != 1:
            fail(f"revision bit {bit}: {target.getName()} already drives a load")
        editor.disconnect(source, TIE_PIN[before])
        if open_net is not None:
            editor.disconnect(target, TIE_PIN[after])
        editor.connect(target, TIE_PIN[after], net)
        if open_net is not None:
            editor.connect(source, TIE_PIN[before], open_net)
            open_net.rename(escaped(f"u_packet_unit/u_revision_id/g_bit[{bit}].{before}"))
        report.append(f"revision bit {bit}: {plain(net.getName())} from {source.getName()} to {target.getName()}")


def main():
    if len(sys.argv) != 5:
        fail("usage: apply_patch.py DATABASE PATCH OUT_DATABASE REPORT_FOLDER")
    database, patch_path, out_path, report_folder = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(patch_path) as handle:
        patch = json.load(handle)
    editor = Editor(block)
    report = []

    # Spares for every patch cell
    free = free_spares(block)
    wanted, taken = place_cells(block, patch, free, editor)

    # Gates. An old net with no room for another load is replaced by the
    # nearest net of its repeater tree that carries the same value.
    for gate in patch["gates"]:
        group, inst, _ = taken[gate["name"]]
        for pin, net_name in gate["pins"].items():
            net = editor.net(net_name)
            if inst.findITerm(pin).isInputSignal() and not net_name.startswith("eco_") \
                    and len(loads(net)) >= MAX_FANOUT:
                net = nearest_tree_net(net, centre(inst), None, "repeater")
                report.append(f"input {net_name} of {inst.getName()}/{pin} taken from {plain(net.getName())}, "
                              f"the same value by repeaters")
            editor.connect(inst, pin, net)

    # Registers
    for register in patch["registers"]:
        if register["kind"] == "new":
            group, flop, _ = taken[register["name"]]
            editor.connect(flop, "D", editor.net(register["d_net"]))
            editor.connect(flop, "Q", editor.net(register["q_net"]))
            report.append(f"register {register['name']} on {flop.getName()}")
            join_register(block, editor, register, flop, report)
        else:
            inst = find_inst(block, register["instance"])
            editor.connect(inst, "D", editor.net(register["d_net"]))
            report.append(f"register {register['name']}: D of {inst.getName()} now on {register['d_net']}")

    # Revision
    if "revision" in patch:
        switch_revision(block, editor, int(patch["revision"]["old"], 16), int(patch["revision"]["new"], 16), report)

    # A net left with one pin needs no route, only its old wire removed
    single = set()
    for name in list(editor.touched):
        net = block.findNet(name)
        if net is None:
            editor.touched.pop(name)
        elif len(net.getITerms()) + len(net.getBTerms()) < 2:
            single.add(name)
            if net.getWire() is None:
                editor.touched.pop(name)

    # A new net must have a driver and a load, an old one must keep its driver
    for name in editor.touched:
        net = block.findNet(name)
        if name in single:
            continue
        sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(sources) != 1 and not net.getBTerms():
            fail(f"net {plain(name)} has {len(sources)} drivers after the patch")
        if not loads(net) and not net.getBTerms() and not name.startswith("spare_"):
            fail(f"net {plain(name)} has no load after the patch")
        if len(loads(net)) > MAX_FANOUT:
            fail(f"net {plain(name)} has {len(loads(net))} loads, over the limit of {MAX_FANOUT}")

    os.makedirs(report_folder, exist_ok=True)
    odb.write_db(db, out_path)
    with open(os.path.join(report_folder, "touched_nets.txt"), "w") as handle:
        for name in sorted(editor.touched):
            handle.write(name + "\n")
    with open(os.path.join(report_folder, "spares_used.txt"), "w") as handle:
        for name, (group, inst, target) in sorted(taken.items(), key=lambda item: item[1][1].getName()):
            x, y = centre(inst)
            handle.write(f"{inst.getName():24s} {inst.getMaster().getName():22s} group {group:3d}  "
                         f"at {x / dbu:8.2f} {y / dbu:8.2f}  for {name}  "
                         f"({distance((x, y), target) / dbu:.1f} um from the cells it joins)\n")
    with open(os.path.join(report_folder, "patch.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n\n")
        handle.write(f"{'instance':60s} {'pin':8s} {'from':45s} to\n")
        for inst, pin, old, new in editor.changes:
            handle.write(f"{plain(inst):60s} {pin:8s} {plain(old):45s} {plain(new)}\n")
        handle.write("\nnets touched\n")
        for name, why in sorted(editor.touched.items()):
            handle.write(f"  {plain(name):50s} {why}\n")
    print(open(os.path.join(report_folder, "spares_used.txt")).read())
    print("\n".join(report))
    print(f"apply_patch: {len(taken)} spares used, {len(editor.changes)} pins moved, "
          f"{len(editor.touched)} nets touched; written {out_path}")


main()
