#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power_breakdown.py  Idle standard-cell power by clock stage and unit
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import pathlib
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_idle_power as check


def fail(text):
    print(f"FAIL idle_power_breakdown: {text}")
    sys.exit(1)


check.fail = fail

# Clock cells by the names that the chip's clock scripts and the tree
# builder give them
STAGES = [(re.compile(pattern), stage) for pattern, stage in (
    (r"^clock_trunk_buffer_", "trunk repeaters"),
    (r"^clock_\w+_root$", "root buffer"),
    (r"_fanout_buffer_\d+_\d+$", "root fanout stages"),
    (r"^clock_line_", "repeater lines"),
    (r"^clock_delay_buffer_", "balance stages"),
    (r"^clock_tap_", "taps"),
    (r"^clkbuf_", "tree builder levels"),
    (r"^clock_split_buffer_", "fanout splits"),
    (r"^clock_leaf_", "leaf buffers"),
    (r"^clock_far_buffer_", "far-register siblings"),
    (r"^clock_memory_buffer_", "memory clock buffers"),
    (r"^clock_partition_buffer_", "partition feed"),
)]
GATE, MUX, TEST_STAGES, OTHER = "root gate", "test mux", "test-mode balance stages", "other clock cells"
CLOCK_PINS = "register clock pins"
TRUNK = "trunk"
TOLERANCE_W = 1e-7


# ----------------------------------------------------------------------------
# Session dump
# ----------------------------------------------------------------------------

class Dump:
    def __init__(self, path, span_ns):
        self.power, self.clock_only, self.toggles = {}, {}, collections.Counter()
        self.pins, self.clock_pins = {}, set()
        self.drivers, self.loads = {}, collections.defaultdict(list)
        complete = False
        for line in open(path):
            words = line.split()
            try:
                if words[0] == "cell" and len(words) == 7:
                    self.power[words[1]] = (words[2], words[3], *map(float, words[4:]))
                elif words[0] == "pin" and len(words) == 4:
                    cell, port = words[1].rsplit("/", 1)
                    self.pins.setdefault(cell, {})[port] = (words[2], words[3])
                    if words[2] == "output":
                        self.drivers[words[3]] = (cell, port)
                    elif words[2] == "input":
                        self.loads[words[3]].append((cell, port))
                elif words[0] == "clock_pin" and len(words) == 2:
                    self.clock_pins.add(tuple(words[1].rsplit("/", 1)))
                elif words[0] == "clock_only" and len(words) == 4:
                    self.clock_only[words[1]] = float(words[2]) + float(words[3])
                elif words[0] == "output" and len(words) == 4:
                    toggles = round(float(words[2]) * span_ns * 1e-9)
                    # One toggle at a duty of 1 is Verilator's count of no change
                    if toggles >= 2 or (toggles == 1 and 0.0 < float(words[3]) < 1.0):
                        cell = words[1].rsplit("/", 1)[0]
                        self.toggles[cell] = max(self.toggles[cell], toggles)
                elif words[0] == "gate_output" and len(words) == 3:
                    pass
                elif words == ["end"]:
                    complete = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"unreadable line in {path}: {line.strip()[:120]}")
        if not complete or not self.power:
            fail(f"{path} is incomplete")

    def standard(self, cell):
        return cell in self.power and "stdcell" in self.power[cell][1]

    def outputs(self, cell):
        return [net for direction, net in self.pins.get(cell, {}).values() if direction == "output"]

    def inputs(self, cell):
        return [(port, net) for port, (direction, net) in self.pins.get(cell, {}).items() if direction == "input"]


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def parts(name):
    return [part for part in re.split(r"/|__|\.", name) if part]


# A root gate's branch takes the wrapper's name (u_search_gate: search), a
# test mux's branch its wrapper's clock (u_host_clock_mux: host_clk), a root
# buffer on the trunk its own (clock_core_root: core)
def root_label(dump, cell):
    ports = dump.pins.get(cell, {})
    names = parts(cell)
    wrapper = names[-2] if len(names) >= 2 else ""
    if "GCLK" in ports:
        return "gate", re.sub(r"^u_|_gate$", "", wrapper)
    if re.match(r"sg13g2_mux2", dump.power[cell][0]) and wrapper.endswith("_clock_mux"):
        return "mux", re.sub(r"^u_|_clock_mux$", "", wrapper) + "_clk"
    match = re.match(r"^clock_(\w+)_root$", cell)
    if match:
        return "root", match.group(1)
    return None, None


# Walks from the clock pads through every cell that carries a clock on to
# the register, memory and partition clock pins. A gate passes its clock
# from CLK, a mux from A0 and A1; any other cell from any input.
def clock_network(dump, ports):
    branch, sinks, seen = {}, {}, set()
    queue = collections.deque()
    for index, port in enumerate(ports):
        for pad, _ in dump.loads[port]:
            for net in dump.outputs(pad):
                queue.append((net, TRUNK if index == 0 else port))
    while queue:
        net, label = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for cell, port in dump.loads[net]:
            if (cell, port) in dump.clock_pins or not dump.standard(cell):
                sinks[cell, port] = label
                continue
            if cell in dump.clock_only or cell in branch:
                continue
            kind, name = root_label(dump, cell)
            if (kind == "gate" and port != "CLK") or (kind == "mux" and port not in ("A0", "A1")):
                continue
            branch[cell] = name if name and (kind != "root" or label == TRUNK) else label
            for output in dump.outputs(cell):
                queue.append((output, branch[cell]))
    return branch, sinks


def stage_of(dump, cell):
    kind, _ = root_label(dump, cell)
    if kind == "gate":
        return GATE
    if kind == "mux":
        return MUX
    return next((stage for pattern, stage in STAGES if pattern.search(cell)), OTHER)


# Balance stages that end at a test mux's A1 input serve test mode alone
def feeds_test_input(dump, cell):
    for _ in range(100):
        loads = [load for net in dump.outputs(cell) for load in dump.loads[net]]
        if len(loads) != 1:
            return False
        cell, port = loads[0]
        if root_label(dump, cell)[0] == "mux":
            return port == "A1"
        if stage_of(dump, cell) != "balance stages":
            return False
    return False


# Each tap owns the line and balance stages in front of it and every clock
# cell and clock pin behind it
def tap_owners(dump, branch, sinks):
    owner = {}
    for tap in (cell for cell in branch if stage_of(dump, cell) == "taps"):
        owner[tap] = tap
        net = dict(dump.inputs(tap)).get("A")
        while net in dump.drivers:
            cell = dump.drivers[net][0]
            if cell not in branch or stage_of(dump, cell) not in ("repeater lines", "balance stages"):
                break
            owner[cell] = tap
            net = dict(dump.inputs(cell)).get("A")
        queue = collections.deque(dump.outputs(tap))
        while queue:
            net = queue.popleft()
            for cell, port in dump.loads[net]:
                if (cell, port) in sinks:
                    owner[cell, port] = tap
                elif cell in branch and cell not in owner:
                    owner[cell] = tap
                    queue.extend(dump.outputs(cell))
    return owner


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Units are the top level's instances (u_*), whose names the flattened cells
# carry; numbered siblings (the memory wrappers) share a unit
def named_unit(cell):
    head = parts(cell)[0]
    if head != cell and head.startswith("u_"):
        return re.sub(r"\d+$", "", head)
    return None


# A cell that the flow added (repair buffers, the change's spare cells, scan
# lockup latches) counts with the units of the cells its outputs feed, else
# with those that feed it. Scan pins are passed over, since a chain runs
# from unit to unit.
SCAN_PINS = ("SCD", "SCE")


def flow_unit(dump, cell, cache):
    if cell in cache:
        return cache[cell]
    for walk in (lambda name: [load for net in dump.outputs(name) for load, port in dump.loads[net]
                               if port not in SCAN_PINS],
                 lambda name: [dump.drivers[net][0] for port, net in dump.inputs(name)
                               if net in dump.drivers and port not in SCAN_PINS]):
        found, frontier, visited = collections.Counter(), [cell], {cell}
        for _ in range(8):
            following = []
            for name in frontier:
                for neighbour in walk(name):
                    if neighbour in visited:
                        continue
                    visited.add(neighbour)
                    unit = named_unit(neighbour)
                    if unit:
                        found[unit] += 1
                    elif neighbour in dump.power:
                        following.append(neighbour)
            if found:
                cache[cell] = sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
                return cache[cell]
            frontier = following
    cache[cell] = "chip level"
    return cache[cell]


def register_group(cell):
    name = re.sub(r"\$_\w+$", "", cell.replace("\\", ""))
    return re.sub(r"\[\d+\]", "", name).replace("__", "/")


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def breakdown(dump, ports, blocks):
    branch, sinks = clock_network(dump, ports)
    owner = tap_owners(dump, branch, sinks)
    rows = collections.OrderedDict()
    counts = collections.Counter()
    registers, cache = [], {}
    taps = collections.defaultdict(lambda: collections.Counter())

    def add(key, watts, count=1):
        rows[key] = rows.get(key, 0.0) + watts
        counts[key] += count

    for cell, (ref, library, internal, switching, leakage) in dump.power.items():
        if "stdcell" not in library:
            continue
        if any(cell.startswith(block + "/") for block in blocks):
            add(("partition", cell.split("/")[0]), internal + switching + leakage)
            add(("partition leakage", cell.split("/")[0]), leakage, 0)
            continue
        add(("leakage", ""), leakage)
        dynamic = internal + switching
        if cell in branch:
            stage = stage_of(dump, cell)
            if stage == "balance stages" and feeds_test_input(dump, cell):
                stage = TEST_STAGES
            add(("clock", branch[cell], stage), dynamic)
            if cell in owner:
                taps[branch[cell], owner[cell]][stage] += dynamic
                taps[branch[cell], owner[cell]][stage + " cells"] += 1
            continue
        unit = named_unit(cell) or flow_unit(dump, cell, cache)
        if cell in dump.clock_only:
            clock = dump.clock_only[cell]
            pin = next(((cell, port) for port in dump.pins.get(cell, {}) if (cell, port) in dump.clock_pins), None)
            label = sinks.get(pin, "unclocked")
            add(("clock", label, CLOCK_PINS), clock)
            add(("pins", label, unit), clock)
            add(("registers", unit), dynamic - clock)
            if pin in owner:
                taps[label, owner[pin]][CLOCK_PINS] += clock
                taps[label, owner[pin]]["registers"] += 1
                taps[label, owner[pin]]["data"] += dynamic - clock
                taps[label, owner[pin]][unit] += 1
            registers.append((cell, unit, label, owner.get(pin, "-"), clock, dynamic - clock, leakage,
                              dump.toggles[cell]))
        else:
            add(("logic", unit), dynamic)
    return rows, counts, taps, registers


STAGE_ORDER = ["trunk repeaters", TEST_STAGES, GATE, MUX, "root buffer", "root fanout stages", "repeater lines",
               "balance stages", "taps", "tree builder levels", "fanout splits", "leaf buffers",
               "far-register siblings", "memory clock buffers", "partition feed", OTHER, CLOCK_PINS]
TITLES = {"core": "ungated core branch (clk_core)", "host_clk": "ungated host clock branch (host_clk)",
          "adc_clk": "converter clock branch (adc_clk)", "unclocked": "registers on no pad clock"}


def shown_label(label):
    return label.upper() if len(label) <= 2 else label


def report(rows, counts, total_w):
    clock = {key[1:]: value for key, value in rows.items() if key[0] == "clock"}
    gates = sorted({label for label, stage in clock if stage == GATE})
    others = sorted({label for label, _ in clock} - {TRUNK, "core", "unclocked", *gates})
    order = ["core", *gates, *others, "unclocked"]
    table = collections.OrderedDict()

    def add(group, title, watts, count, figure):
        table.setdefault(group, []).append((title, watts, count, figure))

    def stages(label, skip=()):
        found = [key for key in clock if key[0] == label and key[1] not in skip]
        return sorted(found, key=lambda key: STAGE_ORDER.index(key[1]))

    # Trunk and root gates
    group = "main clock trunk, clk pad to the root gates"
    for key in stages(TRUNK):
        add(group, key[1], clock[key], counts["clock", *key], key[1] if key[1].startswith(TRUNK) else f"trunk_{key[1]}")
    add(group, f"root gate cells ({', '.join(shown_label(label) for label in gates)})",
        sum(clock[label, GATE] for label in gates), sum(counts["clock", label, GATE] for label in gates),
        "root_gate_cells")

    # Branches
    for label in order:
        keys = stages(label, (GATE,))
        if not keys:
            continue
        if label in gates:
            group = f"{shown_label(label)} branch behind its gate"
            cells = [key for key in keys if key[1] != CLOCK_PINS]
            add(group, "clock cells and nets behind GCLK",
                sum(clock[key] for key in cells), sum(counts["clock", *key] for key in cells), f"{label}_branch_cells")
            add(group, CLOCK_PINS, clock.get((label, CLOCK_PINS), 0.0), counts["clock", label, CLOCK_PINS],
                f"{label}_register_clock_pins")
            continue
        for key in keys:
            add(TITLES.get(label, f"{label} branch"), key[1], clock[key], counts["clock", *key], f"{label}_{key[1]}")

    # Units, leakage and partition
    for kind, group in (("registers", "registers by unit, all pins but the clock pins"),
                        ("logic", "combinational logic by unit")):
        for key in sorted((key for key in rows if key[0] == kind), key=lambda key: -rows[key]):
            add(group, key[1], rows[key], counts[key], f"{kind}_{key[1]}")
    add("leakage", "standard cells of the chip level", rows["leakage", ""], counts["leakage", ""], "leakage")
    for key in (key for key in rows if key[0] == "partition"):
        add("partition", f"{key[1]}, all cells (leakage {1e3 * rows['partition leakage', key[1]]:.4f} mW)",
            rows[key], counts[key], "partition")

    # Table
    print(f"\nIdle standard-cell power by row (mW, and share of the check's {1e3 * total_w:.4f} mW)")
    print(f"  {'row':72s} {'cells':>6s} {'mW':>9s} {'share':>7s}")
    figures, summed = [], 0.0
    for group, entries in table.items():
        print(f"  {group}")
        for title, watts, count, figure in entries:
            summed += watts
            print(f"    {title[:70]:70s} {count:6d} {1e3 * watts:9.4f} {100 * watts / total_w:6.2f}%")
            figures.append((re.sub(r"\W+", "_", figure.lower()).strip("_"), watts))
    print(f"  {'sum of the rows':72s} {'':6s} {1e3 * summed:9.4f} {100 * summed / total_w:6.2f}%")
    print(f"  {'report_power, standard cells (the idle check figure)':72s} {'':6s} {1e3 * total_w:9.4f}")
    print()
    for name, watts in figures:
        print(f"FIGURE idle_{name}_mw {1e3 * watts:.4f}")
    print(f"FIGURE idle_rows_sum_mw {1e3 * summed:.4f}")
    print(f"FIGURE idle_standard_cells_mw {1e3 * total_w:.4f}")
    return summed


# Inside the rows above: each branch's register clock pins split by unit
def report_pins(rows, counts):
    keys = sorted((key for key in rows if key[0] == "pins" and rows[key] > 0), key=lambda key: (key[1], -rows[key]))
    if not keys:
        return
    print("\nRegister clock pins by branch and unit, within the rows above (mW)")
    print(f"  {'branch':10s} {'unit':24s} {'registers':>9s} {'mW':>9s}")
    for key in keys:
        print(f"  {shown_label(key[1]):10s} {key[2]:24s} {counts[key]:9d} {1e3 * rows[key]:9.4f}")
    for key in keys:
        print(f"FIGURE idle_pins_{key[1]}_{key[2]}_mw {1e3 * rows[key]:.4f}")


def report_taps(taps):
    for label in sorted({label for label, _ in taps}):
        entries = {tap: values for (name, tap), values in taps.items() if name == label and tap != "-"}
        if not entries:
            continue
        print(f"\nTaps of the {shown_label(label)} branch: the line and balance stages in front, the tap, the cells "
              f"behind it and the register clock pins it serves (mW)")
        print(f"  {'tap':36s} {'line':>7s} {'balance':>7s} {'tap':>7s} {'tree':>7s} {'leaves':>7s} "
              f"{'pins':>7s} {'regs':>5s}  units")
        for tap in sorted(entries):
            values = entries[tap]
            tree = sum(values[stage] for stage in ("tree builder levels", "fanout splits", "far-register siblings",
                                                   "memory clock buffers", OTHER))
            units = sorted(((count, unit) for unit, count in values.items() if unit.startswith("u_") or
                            unit == "chip level"), reverse=True)
            print(f"  {tap:36s} {1e3 * values['repeater lines']:7.4f} {1e3 * values['balance stages']:7.4f} "
                  f"{1e3 * values['taps']:7.4f} {1e3 * tree:7.4f} {1e3 * values['leaf buffers']:7.4f} "
                  f"{1e3 * values[CLOCK_PINS]:7.4f} {int(values['registers']):5d}  "
                  + ", ".join(f"{unit} {count:.0f}" for count, unit in units[:3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the chip's netlist, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", nargs=2, action="append", required=True, metavar=("PORT", "PERIOD_NS"),
                        help="the main clock first")
    parser.add_argument("--libs", nargs="+", required=True, help="typical-corner Liberty files")
    parser.add_argument("--spef", required=True, help="the chip's parasitics")
    parser.add_argument("--block-spef", nargs=2, action="append", default=[], metavar=("INSTANCE", "SPEF"))
    parser.add_argument("--idle-saif", required=True, help="activity of the idle window alone")
    parser.add_argument("--log", required=True, help="the workload run's output, with its FIGURE lines")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--out", default="build/own_checks/idle_power_breakdown")
    args = parser.parse_args()

    for path in [*args.netlist, args.log, *args.libs, args.spef, args.idle_saif,
                 *(path for _, path in args.block_spef)]:
        if not os.path.exists(path):
            fail(f"missing {path}")
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    check.renamed_parasitics(args.spef, folder / "chip.spef")
    for instance, path in args.block_spef:
        check.renamed_parasitics(path, folder / f"{instance}.spef")

    # Idle window
    found = check.figures(args.log)
    first, last = check.WINDOWS["idle"]
    if first not in found or last not in found:
        fail(f"{args.log} gives no FIGURE {first} and {last}")
    span_ns = found[last] - found[first]
    activity = (folder / "idle.saif").resolve()
    check.trim_saif(args.idle_saif, activity, span_ns, re.split(r"[./]", args.scope)[0])
    print(f"idle    window {found[first]:.1f} to {found[last]:.1f} ns, activity {activity}")
    total_w, cells_path = check.window_power(args, activity, folder, "idle")
    dump = Dump(cells_path, span_ns)

    # Rows
    blocks = [instance for instance, _ in args.block_spef]
    rows, counts, taps, registers = breakdown(dump, [port for port, _ in args.clock], blocks)
    summed = report(rows, counts, total_w)
    report_pins(rows, counts)
    report_taps(taps)

    # Registers
    lines = ["register\tgroup\tunit\tbranch\ttap\tclock_uW\tdata_uW\tleakage_uW\ttoggles"]
    for cell, unit, label, tap, clock, data, leakage, toggles in sorted(registers):
        lines.append(f"{cell}\t{register_group(cell)}\t{unit}\t{label}\t{tap}\t{1e6 * clock:.4f}\t{1e6 * data:.4f}\t"
                     f"{1e6 * leakage:.6f}\t{toggles}")
    (folder / "idle_registers.tsv").write_text("\n".join(lines) + "\n")
    print(f"\n{len(registers)} registers of the chip level with their branch, tap and power in "
          f"{folder / 'idle_registers.tsv'}")

    # Verdict
    if abs(summed - total_w) > TOLERANCE_W:
        fail(f"the rows add up to {1e3 * summed:.4f} mW, not report_power's {1e3 * total_w:.4f} mW")
    print(f"PASS idle_power_breakdown: the rows add up to {1e3 * summed:.4f} mW, report_power gives "
          f"{1e3 * total_w:.4f} mW")


if __name__ == "__main__":
    main()
