# ----------------------------------------------------------------------------
# check_spares.py  Spare cell groups of one level
# ----------------------------------------------------------------------------

# Run inside OpenROAD's Python:
#   openroad -python -exit scripts/check_spares.py DATABASE [USED]
# DATABASE is a level's final .odb, or a .def read with the platform's LEFs.
# USED lists the spares that a metal-only change took into use, one cell name
# at the start of each line; they must be exactly the spares found joined to
# logic.

import collections
import math
import os
import re
import sys

import odb

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")

# A metal-only change joins a spare to logic within 150 um of each register.
# A cell that legalization took farther than 50 um from its group's centre no
# longer counts as part of it.
LIMIT_UM  = 150.0
SPREAD_UM = 50.0
FANOUT    = 8

MIX = {
    "sg13g2_nand2_1":       2,
    "sg13g2_nor2_1":        2,
    "sg13g2_inv_2":         2,
    "sg13g2_mux2_1":        1,
    "sg13g2_xor2_1":        1,
    "sg13g2_a21oi_1":       1,
    "sg13g2_o21ai_1":       1,
    "sg13g2_buf_2":         1,
    "sg13g2_dlygate4sd3_1": 1,
    "sg13g2_antennanp":     1,
    "sg13g2_sdfrbp_1":      2,
}
TIES     = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}
FLOP     = "sg13g2_sdfrbp_1"
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
SPARE    = re.compile(r"^spare_(\d+)_(\w+)$")
NO_LOGIC = ("sg13g2_fill", "sg13g2_decap")

failures = []
used_cells = []

# A DEF holds no dont_touch, so it is checked on a database only.
dont_touch_held = True


def fail(text):
    print(f"FAIL check_spares: {text}")
    sys.exit(1)


def problem(text):
    failures.append(text)


def untouched(thing):
    return dont_touch_held and not thing.isDoNotTouch()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def signal_terms(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getIoType() == direction]


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

def read_block(path):
    global dont_touch_held
    if not os.path.exists(path):
        fail(f"no database at {path}")
    db = odb.dbDatabase.create()
    try:
        if path.endswith(".def"):
            dont_touch_held = False
            odb.read_lef(db, os.path.join(PLATFORM_LEF, "sg13g2_tech.lef"))
            odb.read_lef(db, os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef"))
            odb.read_def(db.getTech(), path)
        else:
            odb.read_db(db, path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no design")
    return block


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The tie cell that drives an input's net, if the net has that and nothing else
def tie_of(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    if len(drivers) != 1 or net.getBTerms() or drivers[0].getInst().getMaster().getName() not in TIES:
        return None
    return drivers[0].getInst()


def check_used(group, inst, listed):
    """A spare that a change joined to logic: listed as used, placed, supplied, its output loaded."""
    name = inst.getName()
    inputs = signal_terms(inst, "INPUT")
    outputs = signal_terms(inst, "OUTPUT")
    members_tied = all(tie_of(iterm) is not None for iterm in inputs)
    open_outputs = all(iterm.getNet() is None or len(iterm.getNet().getITerms()) == 1 for iterm in outputs)
    joined = not (members_tied and open_outputs)
    if joined and name not in listed:
        problem(f"{name} is joined to logic but is not named as used")
        return True
    if not joined:
        if name in listed:
            problem(f"{name} is named as used but is still tied and open")
        return False
    loads = []
    for iterm in outputs:
        net = iterm.getNet()
        if net is not None:
            loads += [f"{other.getInst().getName()}/{other.getMTerm().getName()}"
                      for other in net.getITerms() if other.isInputSignal()]
    if not loads and inst.getMaster().getName() != "sg13g2_antennanp":
        problem(f"{name} is used but its output drives nothing")
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            problem(f"{name}/{iterm.getMTerm().getName()} has no supply")
    x, y = centre(inst)
    used_cells.append((name, inst.getMaster().getName(), group, x, y, loads))
    return True


def check_group(group, cells, listed):
    masters = collections.Counter(inst.getMaster().getName() for inst in cells)
    for name, wanted in MIX.items():
        if masters[name] != wanted:
            problem(f"group {group} holds {masters[name]} {name}, not {wanted}")
    for name in masters:
        if name not in MIX and name not in TIES:
            problem(f"group {group} holds {name}, which is no spare cell")
    members = {inst.getName() for inst in cells}
    used = {inst.getName() for inst in cells if inst.getMaster().getName() not in TIES and check_used(group, inst, listed)}

    for inst in cells:
        name = inst.getName()
        master = inst.getMaster().getName()
        if name in used:
            continue
        if not inst.isPlaced():
            problem(f"{name} is not placed")
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                problem(f"{name}/{iterm.getMTerm().getName()} has no supply")

        # Tie cells reach their own group's inputs only, within the fanout limit
        if master in TIES:
            if untouched(inst):
                problem(f"{name} is not dont_touch")
            for iterm in signal_terms(inst, "OUTPUT"):
                net = iterm.getNet()
                loads = [] if net is None else [other for other in net.getITerms() if other.isInputSignal()]
                if not loads:
                    # The used cells of its group took every input that it held
                    if not used:
                        problem(f"{name} drives no spare input")
                    continue
                if len(loads) > FANOUT:
                    problem(f"{name} drives {len(loads)} inputs, over the fanout limit of {FANOUT}")
                if net.getBTerms() or any(load.getInst().getName() not in members for load in loads):
                    problem(f"{name} drives a cell outside group {group}")
                if untouched(net):
                    problem(f"net {net.getName()} of {name} is not dont_touch")
            continue

        if master != FLOP and untouched(inst):
            problem(f"{name} is not dont_touch")

        # Every input tied within the group; a flop's reset high, the rest low
        inputs = signal_terms(inst, "INPUT")
        if master == FLOP and {"CLK", "D", "SCD", "SCE", "RESET_B"} - {iterm.getMTerm().getName() for iterm in inputs}:
            problem(f"{name} does not show the scan flop's five inputs")
        for iterm in inputs:
            pin = iterm.getMTerm().getName()
            tie = tie_of(iterm)
            if tie is None or tie.getName() not in members:
                problem(f"{name}/{pin} is not tied by a tie cell of group {group}")
                continue
            if master == FLOP:
                wanted = "high" if pin == "RESET_B" else "low"
                if TIES[tie.getMaster().getName()] != wanted:
                    problem(f"{name}/{pin} is tied {TIES[tie.getMaster().getName()]}, not {wanted}")
                if pin == "CLK" and iterm.getNet().getSigType() == "CLOCK":
                    problem(f"{name}/CLK is on a clock net")

        # Outputs open
        for iterm in signal_terms(inst, "OUTPUT"):
            net = iterm.getNet()
            if net is None:
                continue
            others = [other for other in net.getITerms() if other.getInst() != inst]
            if others or net.getBTerms():
                reached = others[0].getInst().getName() if others else net.getBTerms()[0].getName()
                problem(f"{name}/{iterm.getMTerm().getName()} drives {reached}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: check_spares.py DATABASE [USED]")
    listed = set()
    if len(sys.argv) == 3:
        if not os.path.isfile(sys.argv[2]):
            fail(f"no list of used spares at {sys.argv[2]}")
        with open(sys.argv[2]) as handle:
            listed = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        if not listed:
            fail(f"{sys.argv[2]} names no spare")
    block = read_block(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()

    groups = collections.defaultdict(list)
    registers = []
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if not master.isCore() or master.getName().startswith(NO_LOGIC):
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu ** 2
        found = SPARE.match(name)
        if found:
            groups[int(found.group(1))].append(inst)
        elif name.startswith("spare_"):
            problem(f"{name} is named as a spare but belongs to no group")
        elif REGISTER.match(master.getName()):
            registers.append(inst)
    if not groups:
        fail(f"no spare group in {sys.argv[1]}")
    if not registers:
        fail(f"no register in {sys.argv[1]}")

    # Groups, cells and area
    for group in sorted(groups):
        check_group(group, groups[group], listed)
    found = {name for name, *_ in used_cells}
    for name in sorted(listed - found - {inst.getName() for members in groups.values() for inst in members}):
        problem(f"{name} is named as used but is no spare")
    for name, master, group, x, y, loads in sorted(used_cells):
        print(f"used        {name:22s} {master:22s} group {group:3d} at {x / dbu:8.2f} {y / dbu:8.2f}  "
              f"drives {', '.join(loads[:3]) or 'nothing'}{' ...' if len(loads) > 3 else ''}")
    cells = [inst for members in groups.values() for inst in members]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu ** 2
    flops = [inst for inst in cells if inst.getMaster().getName() == FLOP]
    print(f"spares      {block.getName()}: {len(groups)} groups, {len(cells)} cells, {area:.0f} um2 "
          f"({100.0 * area / cell_area:.2f}% of {cell_area:.0f} um2 of standard cells)")
    if dont_touch_held:
        print(f"dont_touch  gates, tie cells and tie nets checked; {sum(inst.isDoNotTouch() for inst in flops)} "
              f"of {len(flops)} spare flops dont_touch")
    else:
        print("dont_touch  not checked, since a DEF does not hold it")

    # Spread of each group about its centre
    centres = {}
    spread = 0.0
    for group, members in groups.items():
        points = [centre(inst) for inst in members]
        gx = sum(x for x, _ in points) / len(points)
        gy = sum(y for _, y in points) / len(points)
        centres[group] = (gx, gy)
        for inst, (x, y) in zip(members, points):
            distance = math.hypot(x - gx, y - gy) / dbu
            spread = max(spread, distance)
            if distance > SPREAD_UM:
                problem(f"{inst.getName()} lies {distance:.1f} um from its group's centre")
    print(f"spread      every cell within {spread:.1f} um of its group's centre")

    # Registers against their nearest group
    distances = []
    for inst in registers:
        x, y = centre(inst)
        nearest, group = min((math.hypot(x - gx, y - gy) / dbu, group) for group, (gx, gy) in centres.items())
        distances.append((nearest, inst.getName(), group))
    distances.sort()
    least, worst = distances[0], distances[-1]
    far = [entry for entry in distances if entry[0] > LIMIT_UM]
    print(f"registers   {len(registers)}, nearest group from {least[0]:.1f} um to {worst[0]:.1f} um "
          f"({worst[1]} from group {worst[2]}), {len(far)} beyond {LIMIT_UM:g} um")
    if far:
        problem(f"{len(far)} registers are farther than {LIMIT_UM:g} um from a group, the farthest {worst[1]} "
                f"at {worst[0]:.1f} um")
        for distance, name, group in far[-5:]:
            print(f"  register {name} {distance:.1f} um from group {group}")

    if failures:
        for text in failures[:20]:
            print(f"  {text}")
        fail(f"{len(failures)} problems, first: {failures[0]}")
    if used_cells:
        print(f"PASS check_spares: {len(groups)} groups, {len(used_cells)} spares used as listed, every other "
              f"input tied in its group and output open, every register within {LIMIT_UM:g} um of a group "
              f"(worst {worst[0]:.1f} um)")
    else:
        print(f"PASS check_spares: {len(groups)} complete groups, every input tied in its group, every output open, "
              f"every register within {LIMIT_UM:g} um of a group (worst {worst[0]:.1f} um)")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    fail(f"stopped on {type(error).__name__}: {error}")
