# ----------------------------------------------------------------------------
# pad_list.py  Pad list of the routed chip against the package rules
# ----------------------------------------------------------------------------

# Run inside OpenROAD's Python:
#   openroad -python -exit scripts/pad_list.py --database DB --out FILE.rst
# A DEF is read with the LEFs of --lefs, technology LEF first.

import argparse
import fnmatch
import os
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
DEFAULT_LEFS = [PLATFORM_LEF / "sg13g2_tech.lef", PLATFORM_LEF / "sg13g2_io.lef", PLATFORM_LEF / "bondpad_70x70.lef"]

# ----------------------------------------------------------------------------
# Package rules
# ----------------------------------------------------------------------------

PADS_PER_SIDE = 16
SIDES         = ("north", "east", "south", "west")

# Function of each chip port, in order of match, and the sides it may take
FUNCTIONS = [
    ("host_rx_*",   "host receive",     {"north"}),
    ("gps_strobe",  "strobe",           {"north"}),
    ("host_tx_*",   "host transmit",    {"east"}),
    ("clk",         "clock",            {"east"}),
    ("host_clk",    "clock",            {"east"}),
    ("rst_n",       "reset",            {"east"}),
    ("host_rst_n",  "reset",            {"east"}),
    ("adc_vin_*",   "converter analog", {"south", "west"}),
    ("adc_vref_*",  "converter analog", {"south", "west"}),
    ("adc_avdd*",   "converter supply", {"south", "west"}),
    ("adc_avss*",   "converter supply", {"south", "west"}),
    ("scan_*",      "test",             {"south", "west"}),
    ("test_mode",   "test",             {"south", "west"}),
]
TEST_PADS      = 10
CONVERTER_PADS = 5

# Supply cells: function, the pin that the pad feeds, and how many the chip has
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd":   ("core supply", "vdd",   6),
    "sg13g2_IOPadVss":   ("core supply", "vss",   6),
    "sg13g2_IOPadIOVdd": ("I/O supply",  "iovdd", 4),
    "sg13g2_IOPadIOVss": ("I/O supply",  "iovss", 4),
}

# Signal pad cells and the port directions they serve
SIGNAL_CELLS = {
    "sg13g2_IOPadIn":      "INPUT",
    "sg13g2_IOPadOut16mA": "OUTPUT",
    "sg13g2_IOPadOut30mA": "OUTPUT",
    "sg13g2_IOPadAnalog":  "INOUT",
}

# Folders directly under the build folder, for naming files of another build
BUILD_FOLDERS = ("matched_filter", "pilot_scanner", "so", "own_checks", "handoff", "signoff_run", "ci")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def repository_path(path):
    """A path as seen from the repository; a file of another build is named as in build/."""
    path = Path(path).absolute()
    for base, prefix in ((ROOT / "build", "build"), ((ROOT / "build").resolve(), "build"),
                         (ROOT, ""), (ROOT.resolve(), "")):
        for candidate in (path, path.resolve()):
            try:
                return str(Path(prefix, candidate.relative_to(base)))
            except ValueError:
                continue
    parts = path.parts
    if "build" in parts[:-1]:
        last = len(parts) - 1 - parts[::-1].index("build")
        return str(Path("build", *parts[last + 1:]))
    for index, part in enumerate(parts):
        if part in BUILD_FOLDERS:
            return str(Path("build", *parts[index:]))
    return f"{path.name} (outside the repository)"


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def read_database(path, lefs):
    if not Path(path).is_file():
        fail(f"no database at {path}")
        return None
    database = odb.dbDatabase.create()
    try:
        if Path(path).suffix == ".def":
            for lef in lefs:
                odb.read_lef(database, str(lef))
            odb.read_def(database.getTech(), str(path))
        else:
            odb.read_db(database, str(path))
    except Exception as error:
        fail(f"cannot read {path}: {error}")
        return None
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
        return None
    return chip.getBlock()


def side_of(box, die):
    gaps = {
        "west":  box.xMin() - die.xMin(),
        "east":  die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(gaps, key=gaps.get)


def along(box, side):
    """The coordinate that orders pads along their side, in database units."""
    return (box.xMin() + box.xMax()) / 2 if side in ("north", "south") else (box.yMin() + box.yMax()) / 2


def function_of(port):
    for pattern, function, _ in FUNCTIONS:
        if fnmatch.fnmatchcase(port, pattern):
            return function
    return None


def read_pads(block):
    """One row for each pad cell: side, position, instance, cell, port or net, direction, function."""
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    pads = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or not (master.getName() in SUPPLY_CELLS or master.getName() in SIGNAL_CELLS):
            if master.isPad() and master.getType() != "PAD_SPACER":
                fail(f"pad {inst.getName()} is a {master.getName()}, which the package rules do not know")
            continue
        box = inst.getBBox()
        side = side_of(box, die)
        row = {"side": side, "position": along(box, side) / dbu, "instance": inst.getName(),
               "cell": master.getName(), "box": box, "net": "", "direction": "", "function": ""}
        if master.getName() in SUPPLY_CELLS:
            function, pin, _ = SUPPLY_CELLS[master.getName()]
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm is not None else None
            row["net"] = net.getName() if net is not None else ""
            row["direction"] = iterm.getMTerm().getSigType().lower() if iterm is not None else ""
            row["function"] = function
            if net is None:
                fail(f"supply pad {inst.getName()} has no net on its {pin} pin")
        else:
            ports = sorted({bterm for iterm in inst.getITerms() if iterm.getNet() is not None
                            and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")
                            for bterm in iterm.getNet().getBTerms()}, key=lambda bterm: bterm.getName())
            if len(ports) != 1:
                fail(f"pad {inst.getName()} bonds to {len(ports)} chip ports")
            if ports:
                port = ports[0]
                row["net"] = port.getName()
                row["direction"] = port.getIoType().lower()
                row["function"] = function_of(port.getName())
                if not row["function"]:
                    fail(f"port {port.getName()} has no function in the package rules")
                if port.getIoType() != SIGNAL_CELLS[master.getName()]:
                    fail(f"port {port.getName()} is {port.getIoType()} on a {master.getName()}")
        pads.append(row)
    order = {side: at for at, side in enumerate(SIDES)}
    pads.sort(key=lambda row: (order[row["side"]], row["position"]))
    return pads


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def check_rules(block, pads):
    """Each rule with its result: (rule, passed, detail)."""
    results = []

    def rule(text, problems):
        for problem in problems:
            fail(f"{text}: {problem}")
        results.append((text, not problems, "; ".join(problems) if problems else "met"))

    by_side = {side: [row for row in pads if row["side"] == side] for side in SIDES}
    total = len(pads)
    rule(f"{4 * PADS_PER_SIDE} pads, {PADS_PER_SIDE} a side",
         ([f"{total} pads"] if total != 4 * PADS_PER_SIDE else [])
         + [f"{len(rows)} on the {side} side" for side, rows in by_side.items() if len(rows) != PADS_PER_SIDE])

    # signal ports on their sides, one pad each
    for function in dict.fromkeys(entry[1] for entry in FUNCTIONS):
        rows = [row for row in pads if row["function"] == function]
        sides = set.union(*[entry[2] for entry in FUNCTIONS if entry[1] == function])
        rule(f"{function} pads on the {' and '.join(sorted(sides))} side{'s' if len(sides) > 1 else ''}",
             [f"{row['net']} on the {row['side']} side" for row in rows if row["side"] not in sides]
             + ([f"no {function} pad"] if not rows else []))
    ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    bonded = [row["net"] for row in pads if row["cell"] in SIGNAL_CELLS]
    rule("every signal port on exactly one pad",
         [f"{port} has no pad" for port in sorted(ports - set(bonded))]
         + [f"{port} has {bonded.count(port)} pads" for port in sorted(set(bonded)) if bonded.count(port) > 1])

    # converter pads abutted from the southwest corner
    problems = []
    for side in ("south", "west"):
        rows = by_side[side]
        head = rows[:CONVERTER_PADS]
        converter = [row for row in rows if row["function"].startswith("converter")]
        if [row["instance"] for row in head] != [row["instance"] for row in converter]:
            problems.append(f"the {side} side's first {CONVERTER_PADS} pads from the corner are "
                            f"{', '.join(row['net'] or row['instance'] for row in head)}")
        if len(converter) != CONVERTER_PADS:
            problems.append(f"{len(converter)} converter pads on the {side} side")
        for first, second in zip(head, head[1:]):
            gap = (second["box"].xMin() - first["box"].xMax() if side == "south"
                   else second["box"].yMin() - first["box"].yMax())
            if gap != 0:
                problems.append(f"{second['net'] or second['instance']} is {gap / block.getDbUnitsPerMicron():g} um "
                                f"from {first['net'] or first['instance']}")
        if head:
            start = corner_gap(block, head[0], side)
            if start != 0:
                problems.append(f"{head[0]['net'] or head[0]['instance']} is {start:g} um from the corner cell")
        problems += [f"{row['net']} is a {row['cell']}" for row in converter if row["cell"] != "sg13g2_IOPadAnalog"]
    rule(f"converter pads abutted from the southwest corner, {CONVERTER_PADS} on each side", problems)

    test = [row for row in pads if row["function"] == "test"]
    rule(f"{TEST_PADS} test pads", [f"{len(test)} test pads"] if len(test) != TEST_PADS else [])

    # supply pads
    problems = []
    for cell, (function, pin, count) in SUPPLY_CELLS.items():
        found = [row for row in pads if row["cell"] == cell]
        if len(found) != count:
            problems.append(f"{len(found)} {cell} pads, not {count}")
    rule("12 core and 8 I/O supply pads", problems)
    problems = []
    for side, rows in by_side.items():
        cells = {row["cell"] for row in rows}
        for wanted in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
            if wanted not in cells:
                problems.append(f"no {wanted} on the {side} side")
        if not cells & {"sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}:
            problems.append(f"no I/O supply pad on the {side} side")
    rule("core VDD, core VSS and an I/O supply pad on every side", problems)
    return results


def corner_gap(block, row, side):
    """um between the first pad of a row and the corner cell that starts it."""
    die = block.getDieArea()
    # the corner cell is the square ring cell nearest the die's southwest corner
    corners = [inst for inst in block.getInsts()
               if inst.getMaster().isPad() and inst.getBBox().getDX() == inst.getBBox().getDY()]
    if not corners:
        return float("nan")
    corner = min(corners, key=lambda inst: inst.getBBox().xMin() - die.xMin() + inst.getBBox().yMin() - die.yMin())
    box = corner.getBBox()
    gap = row["box"].xMin() - box.xMax() if side == "south" else row["box"].yMin() - box.yMax()
    return gap / block.getDbUnitsPerMicron()


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def table(title, header, rows, indent="   "):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = indent + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             indent + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [indent + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return lines


def write_list(path, database, pads, results):
    lines = [f".. Generated by scripts/pad_list.py from {repository_path(database)}; edit the script, not this file.", "",
             "=" * 21, "Pilot PN Scanner Pads", "=" * 21, "",
             "The pads of the routed chip are listed below by side. North and south run from west to east,",
             "east and west from south to north, and each position is the pad's centre in um from the die's",
             "west edge (north and south) or south edge (east and west). A supply pad's net is the supply",
             "that it feeds, and a signal pad's net is its chip port.", ""]
    rows = [(row["side"], f"{row['position']:.2f}", row["instance"], row["cell"], row["net"] or "none",
             row["direction"] or "none", row["function"] or "none") for row in pads]
    lines += table("Pads", ("Side", "Position", "Instance", "Cell", "Net", "Direction", "Function"), rows)
    lines += ["The pads are held to the package rules below.", ""]
    lines += table("Package rules", ("Rule", "Result", "Detail"),
                   [(text, "pass" if passed else "FAIL", detail) for text, passed, detail in results])
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pad list of a routed chip, held to the package rules")
    parser.add_argument("--database", required=True, help="routed chip: .odb, or .def with --lefs")
    parser.add_argument("--out", required=True, help="the .rst pad list to write")
    parser.add_argument("--lefs", nargs="*", default=[str(lef) for lef in DEFAULT_LEFS],
                        help="technology and pad LEFs for a DEF input")
    arguments = parser.parse_args()

    block = read_database(arguments.database, arguments.lefs)
    if block is None:
        print("PAD LIST FAIL")
        sys.exit(1)
    pads = read_pads(block)
    results = check_rules(block, pads)
    write_list(arguments.out, arguments.database, pads, results)

    for side in SIDES:
        rows = [row for row in pads if row["side"] == side]
        print(f"{side:5} {len(rows):2d} pads: " + " ".join(row["net"] or row["instance"] for row in rows))
    print(f"pad list written to {arguments.out}")
    print(f"PAD LIST {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
