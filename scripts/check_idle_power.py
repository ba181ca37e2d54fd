#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_idle_power.py  Idle against sustained-search standard-cell power
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

LIMIT_PCT = 15.0
WINDOWS   = {"idle": ("idle_start_ns", "idle_end_ns"), "search": ("search_start_ns", "search_end_ns")}
CAPTURE   = ("capture_start_ns", "capture_end_ns")
GROUPS    = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(text):
    print(f"FAIL check_idle_power: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Windows of the workload's dump
# ----------------------------------------------------------------------------

def figures(log_path):
    found = {}
    for line in open(log_path):
        match = re.match(r"FIGURE (\w+) ([-0-9.eE+]+)\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


# Copies the header, the values in force at the window's start as its
# $dumpvars, and every change inside the window
def cut_window(source, target, start_ns, end_ns):
    header, values = [], {}
    timescale_ns = None
    with open(source) as stream, open(target, "w") as out:
        line = stream.readline()
        text = ""
        while line and "$enddefinitions" not in line:
            header.append(line)
            text += line
            line = stream.readline()
        header.append(line)
        match = re.search(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
        if not match:
            fail(f"{source} has no timescale")
        timescale_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
        start, end = start_ns / timescale_ns, end_ns / timescale_ns
        now, opened = 0, False
        out.writelines(header)
        for line in stream:
            if line.startswith("#"):
                now = int(line[1:])
                if now > end:
                    break
                if now >= start and not opened:
                    out.write(f"#{int(start)}\n$dumpvars\n")
                    out.writelines(f"{value}\n" for value in values.values())
                    out.write("$end\n")
                    opened = True
                if opened and now > start:
                    out.write(line)
                continue
            word = line.strip()
            if not word or word.startswith("$"):
                continue
            code = word.split()[-1] if word[0] in "bBrR" else word[1:]
            if opened and now > start:
                out.write(line)
            else:
                values[code] = word
        if not opened:
            fail(f"{source} ends before {start_ns} ns")
        out.write(f"#{int(end)}\n")


# Keeps one top-level instance, since the reader stops at a second one (a
# package's variables come first in Verilator's files)
def keep_instance(text, top):
    start = text.find("(INSTANCE")
    if start < 0:
        fail("a SAIF file holds no instance")
    kept, index = [text[:start]], start
    while True:
        index = text.find("(INSTANCE", index)
        if index < 0:
            break
        depth, end = 0, index
        for end in range(index, len(text)):
            if text[end] == "(" and text[end - 1] != "\\":
                depth += 1
            elif text[end] == ")" and text[end - 1] != "\\":
                depth -= 1
                if depth == 0:
                    break
        if text[index:index + 200].split()[1] == top:
            kept.append(text[index:end + 1])
        index = end + 1
    if len(kept) != 2:
        fail(f"a SAIF file holds no instance {top}")
    return "".join(kept) + "\n)\n"


# Verilator counts a SAIF file's duration and T0 from time zero, though its
# toggles and T1 start at $dumpvars: restate both for the window alone.
def trim_saif(source, target, span_ns, top):
    text = keep_instance(open(source).read(), top)
    match = re.search(r"\(TIMESCALE\s*(\d+)\s*(s|ms|us|ns|ps|fs)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not match or not duration:
        fail(f"{source} has no timescale or duration")
    unit_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    span = int(round(span_ns / unit_ns))
    if int(duration.group(1)) < span:
        fail(f"{source} lasts less than its window")

    def restate(found):
        high, floating, unknown = (int(found.group(index)) for index in (2, 3, 4))
        return f"(T0 {span - high - floating - unknown}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    # The reader refuses "/" inside a name, which a flattened netlist keeps:
    # such names become "__" here and in the netlists that are read
    text = re.sub(r"(?m)^(\s*\((?:INSTANCE\s+)?)(\S+)", lambda found: found.group(1) + found.group(2).replace("/", "__"), text)
    text = re.sub(r"\(DURATION\s+\d+\)", f"(DURATION {span})", text, count=1)
    text = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", restate, text)
    open(target, "w").write(text)


# ----------------------------------------------------------------------------
# Power of one window
# ----------------------------------------------------------------------------

def renamed_netlists(args, folder):
    renamed = []
    for index, source in enumerate(args.netlist):
        target = folder / f"netlist_{index}.v"
        if not target.exists() or target.stat().st_mtime < os.path.getmtime(source):
            text = open(source).read()
            text = re.sub(r"\\(\S+)", lambda found: "\\" + found.group(1).replace("/", "__"), text)
            target.write_text(text)
        renamed.append(target)
    return renamed


# The parasitics take the same renaming; a flattened name's "/" stands in
# them unescaped, as if it were the divider
def renamed_parasitics(source, target):
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            out.write(line if line.startswith("*DIVIDER") else line.replace("/", "__"))
    return target


def window_power(args, vcd, folder, name):
    script = folder / f"{name}.tcl"
    report = folder / f"{name}.power"
    lines = [f"read_liberty {lib}" for lib in args.libs]
    lines += [f"read_verilog {netlist}" for netlist in renamed_netlists(args, folder)]
    # Pins take their activity from the run, so the session needs only the
    # pad clocks; the chip's SDC names instances that the renaming has moved
    lines += [f"link_design {args.top}"]
    lines += [f"create_clock -name {port} -period {period} [get_ports {port}]" for port, period in args.clock]
    if args.spef:
        lines += ["set_propagated_clock [all_clocks]", f"read_spef {folder / 'chip.spef'}"]
        lines += [f"read_spef -path {instance} {folder / (instance + '.spef')}" for instance, _ in args.block_spef]
        lines += ["report_parasitic_annotation"]
    reader = "read_saif" if str(vcd).endswith(".saif") else "read_vcd"
    lines += [f"{reader} -scope {args.scope} {vcd}", f"report_power -digits 6 > {report}"]
    cells_path = folder / f"{name}.cells"
    cells_path.unlink(missing_ok=True)
    lines += [CELLS_TCL.replace("@PATH@", str(cells_path))]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                            capture_output=True, text=True)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not report.exists():
        fail(f"sta stopped on the {name} window, see {folder / (name + '.log')}")
    annotated = re.search(r"Annotated (\d+) pin activities", result.stdout + result.stderr)
    if annotated is None or int(annotated.group(1)) == 0:
        fail(f"no activity was annotated from {vcd}, see {folder / (name + '.log')}")
    unparasitic = re.search(r"Found (\d+) unannotated drivers", result.stdout)
    if args.spef and unparasitic is None:
        fail(f"sta gave no parasitic annotation on the {name} window, see {folder / (name + '.log')}")
    watts = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if words and words[0] in GROUPS and len(words) >= 5:
            watts[words[0]] = float(words[4])
    if set(watts) != set(GROUPS):
        fail(f"the {name} power report lacks a group, see {report}")
    cells = watts["Sequential"] + watts["Combinational"] + watts["Clock"]
    print(f"{name:7s} standard cells {1e3 * cells:10.4f} mW  (sequential {1e3 * watts['Sequential']:.4f}, "
          f"combinational {1e3 * watts['Combinational']:.4f}, clock {1e3 * watts['Clock']:.4f}), "
          f"macros {1e3 * watts['Macro']:.4f} mW"
          + f", {annotated.group(1)} pins annotated"
          + (f", {unparasitic.group(1)} drivers without parasitics" if unparasitic else ""))
    return cells, cells_path


# ----------------------------------------------------------------------------
# Breakdown by unit and clock stage
# ----------------------------------------------------------------------------

# Every leaf cell's power and library, the top level's connections, the
# activity at each register's outputs, each register's power again with all
# of its pins but the clock pins held still, and the net at every clock
# gate's output. A held pin keeps its duty, to two places, because a cell's
# clock-pin power depends on its state.
CELLS_TCL = """\
set scene  [sta::cmd_scene]
set stream [open @PATH@ w]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set library [get_name [get_property [get_lib_cells -of_objects $cell] library]]
    puts $stream "cell [get_full_name $cell] [get_property $cell ref_name] $library [lrange [sta::instance_power $cell $scene] 0 2]"
}
foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell -filter "direction!=internal"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"} {
            puts $stream "pin [get_full_name $pin] [get_property $pin direction] [get_full_name $net]"
        }
    }
}
set registers  [all_registers -cells]
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}
set still [dict create]
foreach pin [get_pins -of_objects $registers -filter "direction!=internal"] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name]} {
        puts $stream "clock_pin $name"
        continue
    }
    set activity [get_property $pin activity]
    dict lappend still [format %.2f [lindex $activity 1]] $pin
    if {[get_property $pin direction] eq "output"} {
        puts $stream "output $name [lrange $activity 0 1]"
    }
}
dict for {duty pins} $still {
    set_power_activity -pins $pins -activity 0 -duty $duty
}
foreach cell $registers {
    puts $stream "clock_only [get_full_name $cell] [lrange [sta::instance_power $cell $scene] 0 1]"
}
foreach pin [get_pins -hierarchical */GCLK] {
    set net [get_nets -quiet -of_objects $pin]
    puts $stream "gate_output [get_full_name $pin] [expr {$net eq "" ? "-" : [get_full_name $net]}]"
}
puts $stream "end"
close $stream
"""

# Clock cells by the names that the chip's clock scripts and the tree
# builder give them
STAGES = [(re.compile(pattern), stage) for pattern, stage in (
    (r"^clock_trunk_buffer_", "trunk repeaters"),
    (r"_gate__u_cell$", "clock gate"),
    (r"_clock_mux__u_cell$|__u_adc_clk_and$", "clock mux"),
    (r"^clock_core_root$", "root buffer"),
    (r"_fanout_buffer_", "root fanout stages"),
    (r"^clock_line_", "repeater lines"),
    (r"^clock_partition_buffer_", "partition feed"),
    (r"^clock_delay_buffer_", "balance stages"),
    (r"^clock_tap_", "taps"),
    (r"^clock_memory_buffer_", "memory clock buffers"),
    (r"^(clkbuf_|clock_split_buffer_|clock_leaf_|clock_far_buffer_)", "leaf trees"),
    (r"^[^/]+/clkbuf_", "partition tree"),
)]
TEST_STAGES = "test-mode balance stages"
REGISTER_CLOCK, REGISTER_DATA, LOGIC = "register clock pins", "registers, data and leakage", "logic"

# A branch is named by the first of these cells above it; a walk that ends
# at a pin of the chip ends in the trunk
BRANCHES = [(re.compile(pattern), branch) for pattern, branch in (
    (r"^clock_core_root$", "core"),
    (r"u_search_gate__u_cell$", "search"),
    (r"u_pn_gate__u_cell$", "PN"),
    (r"u_capture_gate__u_cell$", "capture"),
    (r"u_host_clock_mux__u_cell$", "host"),
    (r"u_adc_clock_mux__u_cell$|u_adc_clk_and$|adc_clk_q", "converter"),
)]

STAGE_ORDER  = [stage for _, stage in STAGES] + [TEST_STAGES, "other clock cells", REGISTER_CLOCK, REGISTER_DATA, LOGIC]
BRANCH_ORDER = ["trunk", *(branch for _, branch in BRANCHES), "other", ""]
SHOWN_GROUPS = 25


class Window:
    def __init__(self, name, path, span_ns, cells_watts):
        self.name, self.span_s, self.cells_watts = name, span_ns * 1e-9, cells_watts
        self.cells, self.clock_only, self.outputs = {}, {}, {}
        self.clock_pins, self.pins = [], []
        self.gate_outputs = {}
        complete = False
        for line in open(path):
            words = line.split()
            try:
                if words[0] == "cell" and len(words) == 7:
                    self.cells[words[1]] = (words[2], words[3], sum(map(float, words[4:])))
                elif words[0] == "pin" and len(words) == 4:
                    self.pins.append(words[1:])
                elif words[0] == "output" and len(words) == 4:
                    self.outputs[words[1]] = (float(words[2]), float(words[3]))
                elif words[0] == "clock_pin" and len(words) == 2:
                    self.clock_pins.append(words[1])
                elif words[0] == "clock_only" and len(words) == 4:
                    self.clock_only[words[1]] = float(words[2]) + float(words[3])
                elif words[0] == "gate_output" and len(words) == 3:
                    self.gate_outputs[words[1].rsplit("/", 1)[0]] = None if words[2] == "-" else words[2]
                elif words == ["end"]:
                    complete = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"unreadable line in {path}: {line.strip()[:120]}")
        if not complete or not self.cells:
            fail(f"{path} is incomplete")
        self.changing = collections.Counter()
        for pin, (density, duty) in self.outputs.items():
            toggles = round(density * self.span_s)
            # Verilator's SAIF counts one toggle on a net that stays at 1
            # through the window, so one toggle at a duty of 1 is no change
            if toggles >= 2 or (toggles == 1 and 0.0 < duty < 1.0):
                cell = pin.rsplit("/", 1)[0]
                self.changing[cell] = max(self.changing[cell], toggles)


class Design:
    def __init__(self, window):
        self.net_at, self.drivers = {}, {}
        self.inputs, self.outputs, self.loads = (collections.defaultdict(list) for _ in range(3))
        for pin, direction, net in window.pins:
            cell, port = pin.rsplit("/", 1)
            self.net_at[cell, port] = net
            if direction == "output":
                self.drivers[net] = cell
                self.outputs[cell].append(net)
            elif direction == "input":
                self.inputs[cell].append(net)
                self.loads[net].append((cell, port))
        self.clocked_by = collections.defaultdict(list)
        for pin in window.clock_pins:
            cell, port = pin.rsplit("/", 1)
            self.clocked_by[cell].append(port)
        self.clock_cells = set()
        for cell, ports in self.clocked_by.items():
            for port in ports:
                if (cell, port) in self.net_at:
                    self.clock_cells.update(self.upstream(self.net_at[cell, port]))

    # Cells above a net through single-input cells, up to a branch's root
    def upstream(self, net):
        found = []
        while net in self.drivers and len(found) < 200:
            cell = self.drivers[net]
            found.append(cell)
            if any(pattern.search(cell) for pattern, _ in BRANCHES) or len(self.inputs[cell]) != 1:
                break
            net = self.inputs[cell][0]
        return found

    def branch_of_net(self, net):
        cells = self.upstream(net)
        if not cells:
            return "trunk"
        last = cells[-1]
        branch = next((branch for pattern, branch in BRANCHES if pattern.search(last)), None)
        if branch:
            return branch
        if len(self.inputs[last]) == 1 and self.inputs[last][0] not in self.drivers:
            return "trunk"
        return "other"

    # A partition's cells take the branch at its clk pin
    def branch_of(self, cell):
        if "/" in cell:
            net = self.net_at.get((cell.split("/")[0], "clk"))
            return self.branch_of_net(net) if net else "other"
        if cell in self.clocked_by:
            port = self.clocked_by[cell][0]
            return self.branch_of_net(self.net_at[cell, port]) if (cell, port) in self.net_at else "other"
        return self.branch_of_net(self.outputs[cell][0]) if self.outputs[cell] else "other"

    # Balance stages that end at a clock mux's test input serve test mode alone
    def feeds_test_input(self, cell):
        for _ in range(200):
            loads = self.loads[self.outputs[cell][0]] if self.outputs[cell] else []
            if len(loads) != 1:
                return False
            cell, port = loads[0]
            if not cell.startswith("clock_delay_buffer_"):
                return port == "A1" and cell.endswith("_clock_mux__u_cell")
        return False


# Standard cells are those of the standard-cell library, which the report
# counts as sequential, combinational and clock cells
def standard(cell):
    return "stdcell" in cell[1]


# Units are the top level's instances (u_*); the tree builder's own names
# hold "__" too
def unit_of(cell, stage):
    head = re.split(r"/|__", cell)[0]
    if head != cell and head.startswith("u_"):
        return head
    return "top level" if stage in (LOGIC, REGISTER_CLOCK) else "clock tree"


def classify(design, window):
    kinds = {}
    for cell, described in window.cells.items():
        if not standard(described):
            continue
        if cell in window.clock_only:
            stage = REGISTER_CLOCK
        else:
            stage = next((stage for pattern, stage in STAGES if pattern.search(cell)), None)
            if stage == "balance stages" and design.feeds_test_input(cell):
                stage = TEST_STAGES
            if stage is None:
                stage = "other clock cells" if cell in design.clock_cells else LOGIC
        branch = "" if stage == LOGIC else design.branch_of(cell)
        kinds[cell] = (unit_of(cell, stage), stage, branch)
    return kinds


def split(window, kinds):
    if set(kinds) - set(window.cells):
        fail(f"the {window.name} window lacks cells of the others")
    units, stages, counts = collections.Counter(), collections.Counter(), collections.Counter()
    for cell, (unit, stage, branch) in kinds.items():
        watts = window.cells[cell][2]
        units[unit] += watts
        counts[unit] += 1
        if stage == REGISTER_CLOCK:
            clock = window.clock_only[cell]
            stages[stage, branch] += clock
            stages[REGISTER_DATA, ""] += watts - clock
        else:
            stages[stage, branch] += watts
    total = sum(units.values())
    if abs(total - window.cells_watts) > 5e-4 * window.cells_watts + 1e-9:
        fail(f"the {window.name} window's cells add up to {1e3 * total:.4f} mW, "
             f"not the report's {1e3 * window.cells_watts:.4f} mW")
    return units, stages, counts


# Numbered siblings (the memory wrappers) share a line
def unit_label(unit, members):
    numbers = sorted(int(re.search(r"\d+$", name).group()) for name in members if re.search(r"\d+$", name))
    return f"{unit}{numbers[0]}-{numbers[-1]}" if len(members) > 1 else next(iter(members))


def register_group(cell):
    head = re.split(r"/|__", cell)[0]
    name = cell[len(head):].lstrip("_/") if head != cell else cell
    enable = re.search(r"\$_S?DFFC?E_", name) is not None
    name = re.sub(r"\[\d+\]", "", re.sub(r"\$_\w+$", "", name)).replace("__", "/")
    return f"{head}/{name}" if head != cell else name, enable


def report_breakdown(windows, folder):
    design = Design(windows[0])
    kinds = classify(design, windows[0])
    splits = [split(window, kinds) for window in windows]
    names = "".join(f"{window.name:>17s}" for window in windows)

    def columns(values):
        return "".join(f"{1e3 * value:9.4f} {100 * value / window.cells_watts:5.1f}%  "
                       for value, window in zip(values, windows))

    # Units
    members = collections.defaultdict(set)
    for unit in splits[0][0]:
        members[re.sub(r"\d+$", "", unit)].add(unit)
    print(f"\nStandard-cell power by unit (mW and share of the window)\n  {'unit':28s} {'cells':>6s}{names}")
    merged = {base: [sum(split_[0][unit] for unit in group) for split_ in splits] for base, group in members.items()}
    for base in sorted(merged, key=lambda base: -merged[base][0]):
        count = sum(splits[0][2][unit] for unit in members[base])
        print(f"  {unit_label(base, members[base]):28s} {count:6d} {columns(merged[base])}")
    print(f"  {'total':28s} {sum(splits[0][2].values()):6d} {columns([window.cells_watts for window in windows])}")

    # Clock stages
    print(f"\nStandard-cell power by clock stage (mW and share of the window), each register's clock pins "
          f"with its other pins held still\n  {'branch':10s} {'stage':28s} {'cells':>6s}{names}")
    counts = collections.Counter((stage, branch) for _, stage, branch in kinds.values())
    counts[REGISTER_DATA, ""] = sum(count for (stage, _), count in counts.items() if stage == REGISTER_CLOCK)
    keys = sorted({key for split_ in splits for key in split_[1]},
                  key=lambda key: (STAGE_ORDER.index(key[0]) >= STAGE_ORDER.index(REGISTER_CLOCK),
                                   BRANCH_ORDER.index(key[1]), STAGE_ORDER.index(key[0])))
    for stage, branch in keys:
        print(f"  {branch:10s} {stage:28s} {counts[stage, branch]:6d} "
              f"{columns([split_[1][stage, branch] for split_ in splits])}")

    # Registers clocked at idle
    idle = windows[0]
    groups = {}
    for cell, (unit, stage, branch) in kinds.items():
        if stage != REGISTER_CLOCK or idle.clock_only[cell] <= 0.0:
            continue
        name, enable = register_group(cell)
        group = groups.setdefault(name, {"branch": set(), "bits": 0, "enable": 0, "changing": 0, "toggles": 0,
                                         "clock": 0.0, "data": 0.0})
        group["branch"].add(branch)
        group["bits"] += 1
        group["enable"] += enable
        group["changing"] += cell in idle.changing
        group["toggles"] = max(group["toggles"], idle.changing[cell])
        group["clock"] += idle.clock_only[cell]
        group["data"] += idle.cells[cell][2] - idle.clock_only[cell]
    if not groups:
        print(f"\nNo register is clocked in the {idle.name} window")
        return
    ranked = sorted(groups, key=lambda name: -(groups[name]["clock"] + groups[name]["data"]))
    shown = ranked[:SHOWN_GROUPS] + [name for name in ranked[SHOWN_GROUPS:] if groups[name]["changing"]]
    bits = sum(group["bits"] for group in groups.values())
    held = sum(group["clock"] for group in groups.values() if group["enable"] == group["bits"] and not group["changing"])
    print(f"\nRegisters clocked in the {idle.name} window: {bits} bits in {len(groups)} groups, "
          f"{1e3 * sum(group['clock'] for group in groups.values()):.4f} mW at their clock pins, "
          f"{1e3 * held:.4f} mW of it in enable registers that hold their value")
    lines = [f"  {'register':60s} {'branch':9s} {'bits':>5s} {'enable':>6s} {'changing':>8s} {'toggles':>7s} "
             f"{'clock uW':>9s} {'data uW':>8s}"]
    for name in ranked:
        group = groups[name]
        lines.append(f"  {name[:60]:60s} {','.join(sorted(group['branch'])):9s} {group['bits']:5d} "
                     f"{group['enable']:6d} {group['changing']:8d} {group['toggles']:7d} "
                     f"{1e6 * group['clock']:9.2f} {1e6 * group['data']:8.2f}")
    (folder / f"{idle.name}.registers").write_text("\n".join(lines) + "\n")
    print("\n".join([lines[0]] + [lines[1 + ranked.index(name)] for name in shown]))
    rest = [groups[name] for name in ranked if name not in shown]
    if rest:
        print(f"  {len(rest)} more groups of {sum(group['bits'] for group in rest)} bits, "
              f"{1e6 * sum(group['clock'] + group['data'] for group in rest):.2f} uW, none changing "
              f"(all in {folder / (idle.name + '.registers')})")


# ----------------------------------------------------------------------------
# Edges at the root gates' outputs
# ----------------------------------------------------------------------------

# A flattened netlist keeps a wrapper's path inside one escaped name, with
# "/" (here "__") or "." between the levels
def name_parts(name):
    return [part for part in re.split(r"/|__|\.", name.replace("\\", "")) if part]


# Toggles of every net of the window's SAIF file by full name; one toggle of
# a net at 1 for the whole window is Verilator's count of no change
def saif_toggles(path):
    found, stack, in_net, duration = {}, [], False, None
    entry = re.compile(r"^\((\S+)\s+((?:\(\w+ \d+\)\s*)+)\)$")
    for line in open(path):
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(text.split()[1].rstrip(")"))
        elif text.startswith("(INSTANCE"):
            stack.append(text.split()[1].replace("\\", ""))
        elif text == "(NET":
            in_net = True
        elif text == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net and (match := entry.match(text)):
            values = dict((key, int(value)) for key, value in re.findall(r"\((\w+) (\d+)\)", match.group(2)))
            if "TC" not in values:
                continue
            toggles = values["TC"]
            if toggles == 1 and values.get("T1") == duration:
                toggles = 0
            found["/".join(stack + [match.group(1).replace("\\", "")])] = toggles
    if duration is None:
        fail(f"{path} has no duration")
    return found


# Value changes of every variable of a window's dump after its $dumpvars
def vcd_toggles(path):
    codes, stack, names = collections.defaultdict(list), [], {}
    last, counts = {}, collections.Counter()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["$scope"]:
                stack.append(words[2].replace("\\", "").replace("/", "__"))
            elif words[:1] == ["$upscope"]:
                stack.pop()
            elif words[:1] == ["$var"]:
                reference = "".join(words[4:words.index("$end")]).replace("\\", "")
                codes[words[3]].append("/".join(stack + [reference.replace("/", "__")]))
            elif words[:1] == ["$enddefinitions"]:
                break
        opened = False
        for line in stream:
            word = line.strip()
            if not word or word.startswith("#"):
                continue
            if word == "$dumpvars":
                opened = False
                continue
            if word == "$end":
                opened = True
                continue
            if word.startswith("$"):
                continue
            value, code = (word[1:].split()[0], word.split()[-1]) if word[0] in "bBrR" else (word[0], word[1:])
            if opened and last.get(code, value) != value:
                counts[code] += 1
            last[code] = value
    for code, paths in codes.items():
        for name in paths:
            names[name] = counts[code]
    return names


def gate_edges(gates, window, activity, scope):
    problems, rows = [], []
    if not gates:
        return problems, 0
    toggles = saif_toggles(activity) if str(activity).endswith(".saif") else vcd_toggles(activity)
    for gate in gates:
        wanted = name_parts(gate) + ["u_cell"]
        cells = [cell for cell in window.gate_outputs if name_parts(cell) == wanted]
        if len(cells) != 1:
            problems.append(f"{gate}: {len(cells)} clock gate cells named {'/'.join(wanted)} in the netlist")
            continue
        net = window.gate_outputs[cells[0]]
        key = f"{scope}/" + net.replace("\\", "") if net else None
        if key not in toggles:
            problems.append(f"{gate}: the output net {net or '(none)'} of {cells[0]} is not in {activity}")
            continue
        rows.append((gate, cells[0], net, toggles[key]))
        if toggles[key]:
            problems.append(f"{gate}: {toggles[key]} edges at its output {net} in the {window.name} window")
    if rows:
        print(f"\nEdges at the root gates' outputs in the {window.name} window")
        print(f"  {'gate':32s} {'cell':44s} {'output net':32s} {'edges':>7s}")
        for gate, cell, net, edges in rows:
            print(f"  {gate:32s} {cell:44s} {net:32s} {edges:7d}")
    return problems, len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the chip's netlist, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", nargs=2, action="append", required=True, metavar=("PORT", "PERIOD_NS"))
    parser.add_argument("--libs", nargs="+", required=True, help="typical-corner Liberty files")
    parser.add_argument("--spef", help="the chip's parasitics")
    parser.add_argument("--block-spef", nargs=2, action="append", default=[], metavar=("INSTANCE", "SPEF"),
                        help="a block's parasitics, with --spef")
    parser.add_argument("--vcd", help="the workload run's dump of the netlist, cut into its windows here")
    parser.add_argument("--idle-saif", help="activity of the idle window alone, instead of --vcd")
    parser.add_argument("--search-saif", help="activity of the search window alone, instead of --vcd")
    parser.add_argument("--capture-window", nargs=2, type=float, metavar=("START_NS", "END_NS"),
                        help="a window with capture running and no search, reported and not judged")
    parser.add_argument("--capture-saif", help="activity of the capture window alone, instead of --vcd")
    parser.add_argument("--log", required=True, help="the workload run's output, with its FIGURE lines")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--gates", nargs="+", default=[], metavar="WRAPPER",
                        help="clock_gate wrappers (u_clock_reset/u_pn_gate) whose outputs must not toggle at idle")
    parser.add_argument("--idle-max-mw", type=float, help="bound on the idle window's standard-cell power")
    parser.add_argument("--search-max-mw", type=float, help="bound on the search window's standard-cell power")
    parser.add_argument("--out", default="build/own_checks/idle_power")
    args = parser.parse_args()

    given = {"idle": args.idle_saif, "search": args.search_saif}
    if not args.vcd and not all(given.values()):
        fail("give --vcd, or --idle-saif and --search-saif")
    if args.capture_window and not (args.vcd or args.capture_saif):
        fail("--capture-window needs --vcd or --capture-saif")
    given["capture"] = args.capture_saif
    if args.block_spef and not args.spef:
        fail("--block-spef needs --spef")
    blocks = [path for _, path in args.block_spef]
    for path in [*args.netlist, args.log, *args.libs, *blocks] + [path for path in [args.vcd, args.spef, *given.values()] if path]:
        if not os.path.exists(path):
            fail(f"missing {path}")
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    if args.spef:
        renamed_parasitics(args.spef, folder / "chip.spef")
    for instance, path in args.block_spef:
        renamed_parasitics(path, folder / f"{instance}.spef")

    # Windows
    found = figures(args.log)
    bounds = {}
    for name, (first, last) in WINDOWS.items():
        if first not in found or last not in found:
            fail(f"{args.log} gives no FIGURE {first} and {last}")
        bounds[name] = (found[first], found[last])
    # The capture window is reported and not judged; without --capture-window
    # it takes the log's marks, where the bench gives them
    capture = tuple(args.capture_window or ())
    if not capture and all(mark in found for mark in CAPTURE) and (args.vcd or args.capture_saif):
        capture = (found[CAPTURE[0]], found[CAPTURE[1]])
    if args.capture_saif and not capture:
        fail(f"--capture-saif needs --capture-window, or FIGURE {CAPTURE[0]} and {CAPTURE[1]} in {args.log}")
    if capture:
        bounds = {"idle": bounds["idle"], "capture": capture, "search": bounds["search"]}
    power, windows, activities = {}, [], {}
    for name, (start, end) in bounds.items():
        if end <= start:
            fail(f"the {name} window is empty")
        if args.vcd:
            activity = folder / f"{name}.vcd"
            cut_window(args.vcd, activity, start, end)
        else:
            activity = (folder / f"{name}.saif").resolve()
            trim_saif(given[name], activity, end - start, re.split(r"[./]", args.scope)[0])
        activities[name] = activity
        print(f"{name:7s} window {start:.1f} to {end:.1f} ns, activity {activity}")
        power[name], cells = window_power(args, activity, folder, name)
        windows.append(Window(name, cells, end - start, power[name]))

    # Breakdown
    report_breakdown(windows, folder)

    # Gate edges
    problems, counted = gate_edges(args.gates, windows[0], activities["idle"], args.scope)

    # Verdict
    if power["search"] <= 0:
        fail("no standard-cell power in the search window")
    if "capture" in power:
        print(f"\ncapture {100.0 * power['capture'] / power['search']:.2f}% of sustained search (reported, not judged)")
    ratio = 100.0 * power["idle"] / power["search"]
    print(f"ratio   {ratio:.2f}% of sustained search (at most {LIMIT_PCT:g}%)")
    if ratio > LIMIT_PCT:
        problems.append(f"idle standard-cell power is {ratio:.2f}% of sustained search")
    for name, bound in (("idle", args.idle_max_mw), ("search", args.search_max_mw)):
        if bound is None:
            continue
        milliwatts = 1e3 * power[name]
        print(f"{name:7s} {milliwatts:.4f} mW (at most {bound:g} mW)")
        if milliwatts > bound:
            problems.append(f"{name} standard-cell power is {milliwatts:.4f} mW, over {bound:g} mW")
    for text in problems:
        print(f"FAIL check_idle_power: {text}")
    if problems:
        sys.exit(1)
    edges = f", no edge at {counted} root gates" if counted else ""
    print(f"PASS check_idle_power: idle at {ratio:.2f}% of sustained search{edges}")


if __name__ == "__main__":
    main()
