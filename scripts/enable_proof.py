#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# enable_proof.py  Gated registers hold while their gate is closed
# ----------------------------------------------------------------------------

# Every register of the gate's clock domain steps at each cycle of one
# abstract clock, a register behind another gate of the domain taking D only
# while that gate's enable is high, as the latch-based gate passes an edge
# only then. A register whose D equals Q whenever its own gate's enable is
# low then has the same trace as the gated one, so the property proved on
# this model holds for the gated design. The other clock domain's registers,
# the converter and every pin but the tied test inputs are free at each
# cycle, which only adds traces.

import argparse
import concurrent.futures
import copy
import csv
import io
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELLS = ROOT / "scripts/enable_proof_cells.v"

GATE_CELL = "sg13g2_slgcp_1"
GATE_PINS = ("CLK", "GATE", "SCE", "GCLK")
TIED_LOW = ("test_mode", "scan_en")
REGISTER_TYPES = ("$dff", "$adff", "$aldff")
STORAGE_TYPES = ("$ff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsr", "$dffsre",
                 "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2", "$memrd", "$memrd_v2",
                 "$memwr", "$memwr_v2", "$anyinit")

# Registers of the models in enable_proof_cells.v
MEMORY_PORT = re.compile(r"^(?P<macro>.+)\.u_port_(?P<port>[ab])\.proof_(?P<kind>array|dout)$")
MEMORY_ACTION = {"array": "access", "dout": "read"}


def fail(text):
    print(f"FAIL enable_proof: {text}")
    sys.exit(1)


def param(value):
    return format(value, "032b")


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def sources(design, tree, patch, out):
    files = [pathlib.Path(name) for name in design["files"]]
    missing = [str(tree / name) for name in files if not (tree / name).exists()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    if not patch:
        return [tree / name for name in files]

    copy_root = out / "sources"
    shutil.rmtree(copy_root, ignore_errors=True)
    for name in files:
        (copy_root / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(tree / name, copy_root / name)
    result = subprocess.run(["patch", "-p1", "-d", str(copy_root), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        print(result.stderr.strip())
        fail(f"{patch} does not apply to the design's sources")
    return [copy_root / name for name in files]


# ----------------------------------------------------------------------------
# Flattened netlist
# ----------------------------------------------------------------------------

def elaborate(top, files, out):
    script = out / "design.ys"
    netlist = out / "design.json"
    tie = "\n".join(f"connect -nomap -set {name} 1'0" for name in TIED_LOW)

    # Registers are kept even where nothing reads them, so that every one is
    # counted. dffunmap folds enables and synchronous resets into D, which
    # is then the value that the register takes at its next edge.
    script.write_text(f"""\
read_verilog -formal -sv {CELLS}
read_slang {' '.join(map(str, files))} --top {top}
hierarchy -top {top}
proc
flatten
hierarchy -top {top}

cd {top}
delete -port {' '.join(TIED_LOW)}
{tie}
cd ..

setattr -set keep 1 t:$ff t:$dff* t:$adff* t:$aldff* t:$sdff* t:$dlatch* t:$adlatch t:$sr
opt_expr
opt_clean
memory -nomap
memory_map
opt_expr
opt_clean
dffunmap
write_json {netlist}
""")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "design.log"), str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"yosys stopped with code {result.returncode}, see {out / 'design.log'}")
    return json.loads(netlist.read_text())["modules"][top]


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.names = {}
        self.vectors = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            self.vectors.setdefault(tuple(net["bits"]), []).append(name)
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, []).append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.next_bit = 1 + max((bit for net in module["netnames"].values() for bit in net["bits"]
                                 if isinstance(bit, int)), default=1)
        self.serial = 0

    def net_name(self, bit):
        labels = self.names.get(bit)
        if not labels:
            return str(bit)
        return min(labels, key=lambda label: (label.count("."), len(label)))

    def register_name(self, cell_name, cell):
        if cell_name.startswith("$driver$"):
            return cell_name[len("$driver$"):]
        match = re.match(r"^\$memory\\(.+)\$\d+$", cell_name)
        if match:
            return match[1]
        names = self.vectors.get(tuple(cell["connections"]["Q"]), [])
        if names:
            return max(names, key=lambda name: (".proof_" in name, name.count("."), -len(name)))
        return cell_name

    def drivers(self):
        driven = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        driven[bit] = name
        return driven

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add(self, kind, connections, parameters=None, name=None, attributes=None):
        self.serial += 1
        name = name or f"$enable_proof${self.serial}"
        directions = {port: "output" if port == "Y" else "input" for port in connections}
        self.cells[name] = {"hide_name": 1 if name.startswith("$") else 0, "type": kind,
                            "parameters": {key: param(value) for key, value in (parameters or {}).items()},
                            "attributes": attributes or {}, "port_directions": directions,
                            "connections": connections}

    def gate(self, kind, a, b=None):
        y = self.new_bits(1)
        if kind == "$not":
            self.add(kind, {"A": a, "Y": y}, {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": 1})
        else:
            self.add(kind, {"A": a, "B": b, "Y": y},
                     {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": 1})
        return y

    def any_of(self, bits):
        bits = [bit for bit in bits if bit != "0"]
        if "1" in bits:
            return ["1"]
        if not bits:
            return ["0"]
        result = [bits[0]]
        for bit in bits[1:]:
            result = self.gate("$or", result, [bit])
        return result


# ----------------------------------------------------------------------------
# Gates, domains and registers
# ----------------------------------------------------------------------------

def find_gates(netlist):
    gates = {}
    for name, cell in netlist.cells.items():
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        if any(len(pins.get(pin, [])) != 1 for pin in GATE_PINS):
            fail(f"{name} lacks one of the pins {', '.join(GATE_PINS)}")
        gates[name] = {pin: pins[pin][0] for pin in GATE_PINS}
    return gates


def pick_gate(gates, wanted):
    suffix = wanted if wanted.endswith(".u_cell") else f"{wanted}.u_cell"
    found = [name for name in gates if name == suffix or name.endswith(f".{suffix}")]
    if not found:
        fail(f"no {GATE_CELL} of gate {wanted} in the design (gates: "
             f"{', '.join(sorted(name[:-len('.u_cell')] for name in gates)) or 'none'})")
    if len(found) > 1:
        fail(f"gate {wanted} matches {', '.join(found)}")
    return found[0]


def reset_condition(netlist, cell):
    pins = cell["connections"]
    if cell["type"] == "$adff":
        level, bit = int(cell["parameters"]["ARST_POLARITY"], 2), pins["ARST"]
    elif cell["type"] == "$aldff":
        level, bit = int(cell["parameters"]["ALOAD_POLARITY"], 2), pins["ALOAD"]
    else:
        return ["0"]
    if bit[0] in ("0", "1"):
        return ["1"] if int(bit[0]) == level else ["0"]
    return bit if level else netlist.gate("$not", bit)


def clock_through_logic(netlist, clock, sources):
    # A clock made by logic from the domain's clock or a gate's output
    driven = netlist.drivers()
    seen = set()
    pending = [clock]
    while pending:
        bit = pending.pop()
        if bit in sources:
            return True
        if bit in seen or bit not in driven:
            continue
        seen.add(bit)
        cell = netlist.cells[driven[bit]]
        if cell["type"] in REGISTER_TYPES or not cell["type"].startswith("$"):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                pending.extend(bit for bit in bits if isinstance(bit, int))
    return False


def classify(netlist, gates, gate_name):
    root = gates[gate_name]["CLK"]
    domain_gates = {name: pins for name, pins in gates.items() if pins["CLK"] == root}
    by_clock = {pins["GCLK"]: name for name, pins in domain_gates.items()}
    nested = [name for name, pins in gates.items() if pins["CLK"] in by_clock]
    if nested:
        fail(f"gate {', '.join(nested)} is clocked by another gate, which this proof does not model")

    behind, other, free = [], [], []
    cut = {}
    for name, cell in netlist.cells.items():
        if cell["type"] not in REGISTER_TYPES:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock == root or clock in by_clock:
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                fail(f"{netlist.register_name(name, cell)} takes the falling edge, which this proof does not model")
        if clock == root:
            free.append(name)
        elif by_clock.get(clock) == gate_name:
            behind.append(name)
        elif clock in by_clock:
            other.append((name, by_clock[clock]))
        else:
            cut.setdefault(clock, []).append(name)

    # Another clock is taken as the other domain only if no logic makes it
    # from this domain's clock or gates
    for clock, names in cut.items():
        if clock_through_logic(netlist, clock, {root, *by_clock}):
            fail(f"{netlist.register_name(names[0], netlist.cells[names[0]])} is clocked by "
                 f"{netlist.net_name(clock)}, made by logic from {netlist.net_name(root)} or its gates")
    return root, domain_gates, behind, other, free, cut


def short_source(src):
    path, _, place = src.partition("|")[0].rpartition(":")
    return f"{pathlib.Path(path).name}:{place.split('.')[0]}" if path else ""


def display(register):
    match = MEMORY_PORT.match(register)
    if match:
        return f"{match['macro']} port {match['port'].upper()} {MEMORY_ACTION[match['kind']]}"
    return register


# ----------------------------------------------------------------------------
# Proof model of one gate
# ----------------------------------------------------------------------------

def build_model(module, gates, gate_name, design):
    model = copy.deepcopy(module)
    netlist = Netlist(model)
    root, domain_gates, behind, other, free, cut = classify(netlist, gates, gate_name)
    for name, pins in domain_gates.items():
        if pins["SCE"] != "0":
            fail(f"{name}: test enable {netlist.net_name(pins['SCE'])} is not held at 0")

    def enable(pins):
        return netlist.any_of([pins["GATE"], pins["SCE"]])

    # Other domain, converter, gates and pads cut out
    for name in [name for names in cut.values() for name in names]:
        del netlist.cells[name]
    boxes = sorted({cell["type"] for cell in netlist.cells.values() if not cell["type"].startswith("$")})
    for name in [name for name, cell in netlist.cells.items() if not cell["type"].startswith("$")]:
        del netlist.cells[name]

    # Registers behind the domain's other gates hold while those are closed
    other_enables = {}
    for name, owner in other:
        cell = netlist.cells[name]
        if owner not in other_enables:
            other_enables[owner] = enable(domain_gates[owner])
        width = len(cell["connections"]["Q"])
        held = netlist.new_bits(width)
        netlist.add("$mux", {"A": cell["connections"]["Q"], "B": cell["connections"]["D"],
                             "S": other_enables[owner], "Y": held}, {"WIDTH": width})
        cell["connections"]["D"] = held

    # One assertion for each register behind the gate. While its reset is
    # asserted a register is held whatever its clock does.
    gate_enable = enable(domain_gates[gate_name])
    properties = {}
    for name in behind:
        cell = module["cells"][name]
        register = netlist.register_name(name, cell)
        pins = cell["connections"]
        same = netlist.gate("$eq", pins["D"], pins["Q"])
        holds = netlist.any_of([gate_enable[0], reset_condition(netlist, cell)[0], same[0]])
        label = f"hold.{register}"
        if label in properties:
            fail(f"two registers behind {gate_name} are both named {register}")
        netlist.add("$assert", {"A": holds, "EN": ["1"]}, name=label,
                    attributes={"src": cell["attributes"].get("src", "")})
        properties[label] = {"register": register, "bits": len(pins["Q"]),
                             "src": short_source(cell["attributes"].get("src", ""))}

    # The first cycle is in reset. The reset synchronizers are modelled, as
    # every asynchronous reset is by async2sync, and the pins stay free after.
    reset = design["reset"]
    port = model["ports"].get(reset["port"])
    if port is None:
        fail(f"no reset port {reset['port']}")
    start = netlist.new_bits(1)
    netlist.add("$initstate", {"Y": start})
    level = port["bits"] if reset["active"] == "high" else netlist.gate("$not", port["bits"])
    netlist.add("$assume", {"A": netlist.any_of([netlist.gate("$not", start)[0], level[0]]), "EN": ["1"]},
                name="start_in_reset")

    # Outputs would only keep logic that no assertion needs
    for name in [name for name, port in model["ports"].items() if port["direction"] != "input"]:
        del model["ports"][name]

    memory_ports = [entry for entry in properties.values() if MEMORY_PORT.match(entry["register"])]
    summary = {"root": netlist.net_name(root), "enable": netlist.net_name(domain_gates[gate_name]["GATE"]),
               "registers": len(properties) - len(memory_ports),
               "bits": sum(entry["bits"] for entry in properties.values() if entry not in memory_ports),
               "memory_ports": len(memory_ports),
               "other": {owner: sum(1 for _, gate in other if gate == owner) for owner in domain_gates
                         if owner != gate_name},
               "free": len(free), "cut": {netlist.net_name(clock): len(names) for clock, names in cut.items()},
               "boxes": boxes}
    return {"modules": {design["top"]: model}}, properties, summary


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def run_sby(task, model, top, timeout):
    task.mkdir(parents=True, exist_ok=True)
    (task / "model.json").write_text(json.dumps(model))
    (task / "proof.sby").write_text(f"""\
[options]
mode prove
timeout {timeout}

[engines]
abc --keep-going pdr

[script]
read_json model.json
hierarchy -top {top}

[files]
model.json
""")
    start = time.monotonic()
    with open(task / "sby.log", "w") as log:
        code = subprocess.run(["sby", "-f", "proof.sby"], cwd=task, stdout=log, stderr=subprocess.STDOUT,
                              timeout=timeout + 600).returncode
    seconds = time.monotonic() - start
    status = subprocess.run(["sby", "--statusfmt", "csv", "proof"], cwd=task, capture_output=True, text=True)
    verdicts = {}
    for row in csv.DictReader(io.StringIO(status.stdout)):
        if row.get("kind") == "ASSERT":
            verdicts[row["name"]] = (row["status"], row["trace"], row["depth"])
    return code, verdicts, seconds


def report(gate, task, properties, summary, top, result):
    code, verdicts, seconds = result
    counts = {"PASS": 0, "FAIL": 0, "OPEN": 0}
    lines = []
    for label, entry in sorted(properties.items(), key=lambda item: item[1]["register"]):
        # SBY escapes a name that holds a dot
        status, trace, depth = verdicts.get(f"{top}.\\{label}", ("UNKNOWN", "", ""))
        verdict = status if status in ("PASS", "FAIL") else "OPEN"
        counts[verdict] += 1
        where = f"  step {depth}, trace {task / trace}" if trace else ""
        lines.append(f"{verdict:<5} {display(entry['register']):<58} {entry['bits']:>4}  {entry['src']}{where}")
    (task / "registers.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("PASS"):
            print(f"        {line}")
    print(f"proof   {gate}: {counts['PASS']} proved, {counts['FAIL']} failed, {counts['OPEN']} undecided "
          f"in {seconds:.0f} s (sby code {code}), every register in {task / 'registers.txt'}")
    if counts["FAIL"] or counts["OPEN"] or counts["PASS"] != len(properties):
        return (f"{gate}: {counts['FAIL']} registers change while the gate is closed, "
                f"{counts['OPEN']} undecided")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gates", nargs="+", help="gate instances, for example u_control_gate")
    parser.add_argument("--design", default="designs/pilot_scanner.json")
    parser.add_argument("--sources", type=pathlib.Path, default=ROOT, help="the tree that holds the design's files")
    parser.add_argument("--patch", type=pathlib.Path, help="a patch applied to a copy of the design's sources")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/own_checks/enable_proof")
    parser.add_argument("--jobs", type=int, default=2, choices=range(1, 5), help="proofs at once")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each gate's proof")
    args = parser.parse_args()

    for tool in ("yosys", "sby", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    design = json.loads((ROOT / args.design).read_text())
    top = design["top"]
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    files = sources(design, args.sources.resolve(), args.patch, out)
    module = elaborate(top, files, out)
    netlist = Netlist(module)
    gates = find_gates(netlist)
    print(f"netlist {len(gates)} gates, "
          f"{sum(1 for cell in module['cells'].values() if cell['type'] in REGISTER_TYPES)} registers")
    storage = sorted({cell["type"] for cell in module["cells"].values() if cell["type"] in STORAGE_TYPES})
    if storage:
        fail(f"storage of a kind that this proof does not model: {', '.join(storage)}")

    # Models
    tasks = {}
    for wanted in args.gates:
        gate_name = pick_gate(gates, wanted)
        gate = gate_name[:-len(".u_cell")]
        model, properties, summary = build_model(module, gates, gate_name, design)
        print(f"gate    {gate}: clock {summary['root']}, enable {summary['enable']}, "
              f"{summary['registers']} registers ({summary['bits']} bits) and "
              f"{summary['memory_ports']} memory port checks behind it")
        others = "".join(f", {count} behind {name[:-len('.u_cell')]}" for name, count in summary["other"].items())
        cut = ", ".join(f"{count} on {clock}" for clock, count in summary["cut"].items()) or "none"
        print(f"        domain {summary['free']} ungated{others}; free: {cut}; "
              f"black boxes {', '.join(summary['boxes'])}")
        if not properties:
            fail(f"no register behind {gate}")
        tasks[gate] = (out / gate.replace(".", "_"), model, properties, summary)

    # Proofs
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {gate: pool.submit(run_sby, task, model, top, args.timeout)
                for gate, (task, model, properties, summary) in tasks.items()}
        for gate, future in runs.items():
            task, model, properties, summary = tasks[gate]
            try:
                result = future.result()
            except subprocess.TimeoutExpired:
                failed.append(f"{gate}: sby ran past its time-out")
                continue
            problem = report(gate, task, properties, summary, top, result)
            if problem:
                failed.append(problem)

    print(f"time    {time.monotonic() - started:.0f} s")
    for text in failed:
        print(f"FAIL enable_proof: {text}")
    if failed:
        sys.exit(1)
    print(f"PASS enable_proof: every register behind {', '.join(tasks)} holds while its gate is closed")


if __name__ == "__main__":
    main()
