#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan chain trace and shift simulation
# ----------------------------------------------------------------------------

import argparse
import itertools
import os
import pathlib
import re
import subprocess
import sys
import traceback

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

LIBERTY = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
]
CELL_MODELS = KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
KIT_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]

CHAINS = 4
PARTITION = "matched_filter"
CONVERTER = "dual_adc"
CONVERTER_PORTS = "rtl/dual_adc.sv"
SHIFT_HIGH = ("test_mode", "scan_en")
MEMORY_ENABLE = re.compile(r"[AB]_(BIST_)?MEN")

# Spare groups keep scan flops outside every chain for a metal-only change.
SPARE = re.compile(r"spare_\d+_\w+")
SPARE_REASON = "unused spare scan flop outside every chain, clock tied low, kept for a metal-only change"

# The kit's flip-flop models switch Q with no delay, and Icarus runs the clock
# tree's buffers in zero time one after another, so a flop deeper in the tree
# could take its neighbour's new Q. Every flip-flop Q gets this delay instead.
CLOCK_TO_Q_NS = 0.1


class Broken(Exception):
    pass


def fail(text):
    print(f"FAIL check_scan_shift: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = False
        self.flop = False
        self.latch = False

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]


def read_liberty(path):
    text = path.read_text()
    cells = {}
    starts = [(found.start(), found.group(1)) for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        body = text[start:end]
        cell = Cell(name)
        cell.flop = re.search(r"\bff\s*\(", body) is not None
        cell.latch = re.search(r"\blatch\s*\(", body) is not None
        cell.sequential = (cell.flop or cell.latch
                           or re.search(r"\bstatetable\s*\(|clock_gating_integrated_cell", body) is not None)
        pins = [(found.start(), found.group(1)) for found in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body)]
        for (pin_start, pin), (pin_end, _) in zip(pins, pins[1:] + [(len(body), None)]):
            group = body[pin_start:pin_end]
            way = re.search(r"\bdirection\s*:\s*\"?(\w+)", group)
            cell.direction[pin] = way.group(1) if way else "unknown"
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
            if function:
                cell.function[pin] = compile_function(function.group(1), name)
        cells[name] = cell
    return cells


def compile_function(text, where):
    """Liberty function to a Python predicate over a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"{where}: cannot read function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(not {primary()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(f"{where}: unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = "True" if token == "1" else "False"
        else:
            result = f"values[{token!r}]"
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def term():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} and {primary()})"
        return result

    def xor_term():
        result = term()
        while peek() == "^":
            take()
            result = f"({result} != {term()})"
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} or {xor_term()})"
        return result

    code = expression()
    if position != len(tokens):
        raise ValueError(f"{where}: cannot read function {text!r}")
    names = sorted(set(token for token in tokens if re.match(r"[A-Za-z_]", token)))
    return names, eval(f"lambda values: bool({code})")


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;:.=\#])
  | (?P<other>.)
""", re.VERBOSE)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.connections = []
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.declared = set()
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self):
        return [(bit, self.direction[port]) for port in self.ports for bit in self.bits(port)]


def constant_bits(text):
    found = re.match(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not found:
        value = int(text)
        return [f"'{bit}" for bit in format(value, "032b")]
    width, base, digits = found.groups()
    digits = digits.replace("_", "").lower()
    size = {"b": 1, "o": 3, "h": 4, "d": 0}[base.lower()]
    if size == 0:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * size if digit in "xz?" else format(int(digit, 16), f"0{size}b") for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{'x' if bit == '?' else bit}" for bit in bits]


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for found in TOKEN.finditer(text):
        kind = found.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, found.start()) + 1
            raise Broken(f"{path}:{line}: unexpected character {found.group()!r}")
        tokens.append((kind, found.group()))

    modules = {}
    position = 0

    def peek(offset=0):
        return tokens[position + offset][1] if position + offset < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Broken(f"{path}: ends inside a statement")
        kind, value = tokens[position]
        if expected is not None and value != expected:
            before = " ".join(token[1] for token in tokens[max(0, position - 8):position])
            raise Broken(f"{path}: expected {expected!r}, found {value!r} after {before}")
        position += 1
        return value

    def number():
        return int(take())

    def name_bits(module, name):
        if peek() == "[":
            take("[")
            high = number()
            low = high
            if peek() == ":":
                take(":")
                low = number()
            take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.bits(name)

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if position >= len(tokens):
            raise Broken(f"{path}: ends inside a statement")
        kind, value = tokens[position]
        if kind == "number":
            take()
            return constant_bits(value)
        take()
        return name_bits(module, value)

    def declaration(module, keyword):
        span = None
        while peek() in ("wire", "reg", "logic", "signed", "tri"):
            take()
        if peek() == "[":
            take("[")
            high = number()
            take(":")
            low = number()
            take("]")
            span = (high, low)
        while True:
            name = take()
            module.declared.add(plain(name))
            if span:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
            elif keyword in ("supply0", "supply1"):
                module.assigns.append((name, f"'{keyword[-1]}"))
            if peek() == ",":
                take(",")
                continue
            take(";")
            return

    while position < len(tokens):
        take("module")
        module = Module(take())
        if peek() == "(":
            take("(")
            while peek() != ")":
                if peek() in ("input", "output", "inout"):
                    raise Broken(f"{path}: module {module.name} has ANSI ports, which this reader does not take")
                module.ports.append(take())
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                take()
                declaration(module, keyword)
            elif keyword == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["'0"] * (len(left) - len(right)) + right
                module.assigns += list(zip(left, right))
            else:
                master = take()
                if peek() == "#":
                    take("#")
                    depth = 0
                    while True:
                        value = take()
                        depth += value == "("
                        depth -= value == ")"
                        if depth == 0:
                            break
                instance = Instance(take(), master)
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    bits = [] if peek() == ")" else expression(module)
                    take(")")
                    instance.connections.append((pin, bits))
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)
        take("endmodule")
        modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Connectivity and constants in shift
# ----------------------------------------------------------------------------

class View:
    """One netlist module with its drivers, loads and the nets held constant in shift."""

    def __init__(self, module, modules, cells, held):
        self.module = module
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.value = {}

        for bit, way in module.port_bits():
            if way == "input":
                self.driver[bit] = ("port", bit)

        for instance in module.instances:
            pin_names = self.pin_bit_names(instance, modules)
            for pin, bits in instance.connections:
                names = pin_names(pin, len(bits))
                for pin_bit, net in zip(names, bits):
                    instance.pins[pin_bit] = net
                    way = self.direction(instance, pin_bit, modules)
                    if way in ("output", "inout") and not net.startswith("'"):
                        if net in self.driver and way == "output":
                            raise Broken(f"{module.name}: net {plain(net)} has two drivers")
                        self.driver.setdefault(net, (instance, pin_bit))
                    if way in ("input", "inout"):
                        self.loads.setdefault(net, []).append((instance, pin_bit))

        for left, right in module.assigns:
            if left in self.driver:
                raise Broken(f"{module.name}: net {plain(left)} has two drivers")
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))

        self.propagate(held)

    @staticmethod
    def pin_bit_names(instance, modules):
        inner = modules.get(instance.master)

        def names(pin, width):
            if inner is not None:
                return inner.bits(pin)
            if width == 1:
                return [pin]
            return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        return names

    def direction(self, instance, pin_bit, modules):
        inner = modules.get(instance.master)
        if inner is not None:
            return inner.direction.get(pin_bit.split("[")[0], "unknown")
        cell = self.cells.get(instance.master)
        if cell is not None:
            return cell.direction.get(pin_bit, "unknown")
        return "unknown"

    def propagate(self, held):
        """Constant values in shift, forward from the held ports, ties and literals."""
        work = []

        def settle(net, value):
            if net not in self.value:
                self.value[net] = value
                work.append(net)

        for net, value in held.items():
            settle(net, value)
        for net in list(self.loads):
            if net.startswith("'") and net[1] in "01":
                settle(net, int(net[1]))
        for instance in self.module.instances:
            cell = self.cells.get(instance.master)
            if cell is not None and not cell.sequential and not cell.inputs():
                self.evaluate(instance, cell, settle)

        while work:
            net = work.pop()
            for instance, pin in self.loads.get(net, []):
                if instance == "assign":
                    settle(pin, self.value[net])
                    continue
                cell = self.cells.get(instance.master)
                if cell is not None and not cell.sequential:
                    self.evaluate(instance, cell, settle)

    def held_inputs(self, instance, names):
        known = {}
        open_names = []
        for name in names:
            value = self.value.get(instance.pins.get(name))
            if value is None:
                open_names.append(name)
            else:
                known[name] = bool(value)
        return known, open_names

    def evaluate(self, instance, cell, settle):
        for output, (names, function) in cell.function.items():
            net = instance.pins.get(output)
            if net is None or net in self.value:
                continue
            known, open_names = self.held_inputs(instance, names)
            if len(open_names) > 8:
                continue
            results = set()
            for guess in itertools.product((False, True), repeat=len(open_names)):
                results.add(function({**known, **dict(zip(open_names, guess))}))
                if len(results) > 1:
                    break
            if len(results) == 1:
                settle(net, int(results.pop()))

    def live_inputs(self, instance, cell, pin):
        """Inputs of a cell output that can still change it in shift, and the held ones."""
        names, function = cell.function[pin]
        known, open_names = self.held_inputs(instance, names)
        live = []
        for name in open_names:
            others = [other for other in open_names if other != name]
            for guess in itertools.product((False, True), repeat=len(others)):
                values = {**known, **dict(zip(others, guess))}
                if function({**values, name: True}) != function({**values, name: False}):
                    live.append(name)
                    break
        known.update({name: False for name in open_names if name not in live})
        return live, known, function


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, chip, partition, cells):
        self.cells = cells
        modules = {partition.name: partition}
        held = {bit: 1 for bit in SHIFT_HIGH if bit in chip.direction}
        self.chip = View(chip, modules, cells, held)
        self.partition = View(partition, {}, cells, {"scan_en": 1})
        self.views = {"chip": self.chip, "partition": self.partition}
        placed = [instance for instance in chip.instances if instance.master == PARTITION]
        if len(placed) != 1:
            raise Broken(f"the chip holds {len(placed)} instances of {PARTITION}, not one")
        self.boundary = placed[0]
        self.flops = {}
        self.plain_flops = []
        for view_name, view in self.views.items():
            for instance in view.module.instances:
                cell = cells.get(instance.master)
                if cell is None or not cell.flop:
                    continue
                if "SCD" in cell.direction and "SCE" in cell.direction:
                    self.flops[(view_name, instance.name)] = instance
                else:
                    self.plain_flops.append(self.label(view_name, instance))

    def spare_fault(self, view_name, instance):
        """Why a flop named as a spare is not an unused one: clock low, reset high, inputs tied, outputs open."""
        view = self.views[view_name]
        held = {pin: view.value.get(instance.pins.get(pin)) for pin in ("CLK", "RESET_B", "D", "SCD", "SCE")}
        if held["CLK"] != 0:
            return "its clock is not tied low"
        if held["RESET_B"] != 1:
            return "its reset is not tied high"
        for pin in ("D", "SCD", "SCE"):
            if held[pin] is None:
                return f"its {pin} is not tied"
        for pin in ("Q", "Q_N"):
            loads = view.loads.get(instance.pins.get(pin), [])
            if loads:
                load = loads[0][0]
                return f"its {pin} drives {'a net' if load == 'assign' else self.label(view_name, load)}"
        return None

    def label(self, view_name, instance):
        name = plain(instance.name)
        return f"{plain(self.boundary.name)}/{name}" if view_name == "partition" else name

    def step_back(self, view_name, net):
        """The next net towards the chain's input, or a port at the chip's edge."""
        view = self.views[view_name]
        driver = view.driver.get(net)
        if driver is None:
            raise Broken(f"net {plain(net)} in {view.module.name} has no driver")
        if driver[0] == "port":
            if view_name == "chip":
                return ("edge", net)
            outside = self.boundary.pins.get(net)
            if outside is None:
                raise Broken(f"partition port {net} is not connected in the chip")
            return ("chip", outside, None)
        if driver[0] == "assign":
            return (view_name, driver[1], None)
        instance, pin = driver
        if view_name == "chip" and instance is self.boundary:
            return ("partition", pin, None)
        return (view_name, None, (instance, pin))

    def clock_branch(self, view_name, net):
        """The clock root behind a clock pin and its inversion through buffers."""
        inverted = 0
        for _ in range(10000):
            step = self.step_back(view_name, net)
            if step[0] == "edge":
                return (f"port {plain(step[1])}", inverted)
            view_name, next_net, cell_pin = step
            if cell_pin is None:
                net = next_net
                continue
            instance, pin = cell_pin
            cell = self.cells.get(instance.master)
            inputs = cell.inputs() if cell is not None else []
            if cell is None or cell.sequential or len(inputs) != 1 or pin not in cell.function:
                return (self.label(view_name, instance), inverted)
            names, function = cell.function[pin]
            if function({inputs[0]: True}) == function({inputs[0]: False}):
                return (self.label(view_name, instance), inverted)
            inverted ^= int(not function({inputs[0]: True}))
            net = instance.pins[inputs[0]]
        raise Broken("clock path does not end")

    def trace(self, chain):
        """Elements from scan_in to scan_out: (kind, label, branch)."""
        view_name = "chip"
        net = f"scan_out[{chain}]"
        elements = []
        inversions = 0
        seen = set()
        while True:
            if (view_name, net) in seen:
                raise Broken(f"chain {chain} runs in a loop at {plain(net)}")
            seen.add((view_name, net))
            view = self.views[view_name]
            if net in view.value:
                raise Broken(f"chain {chain} is held at {view.value[net]} at net {plain(net)}")
            try:
                step = self.step_back(view_name, net)
            except Broken as error:
                raise Broken(f"chain {chain}: {error}")
            if step[0] == "edge":
                if step[1] != f"scan_in[{chain}]":
                    raise Broken(f"scan_out[{chain}] traces back to port {step[1]}, not scan_in[{chain}]")
                elements.reverse()
                return elements, inversions
            view_name, next_net, cell_pin = step
            if cell_pin is None:
                net = next_net
                continue

            instance, pin = cell_pin
            view = self.views[view_name]
            cell = self.cells.get(instance.master)
            where = f"{self.label(view_name, instance)} ({instance.master})"
            if cell is None:
                raise Broken(f"chain {chain} passes {where}, a cell with no Liberty model")

            if (view_name, instance.name) in self.flops and pin in ("Q", "Q_N"):
                if view.value.get(instance.pins.get("SCE")) != 1:
                    raise Broken(f"chain {chain}: SCE of {where} is not held at 1 in shift")
                branch = self.clock_branch(view_name, instance.pins["CLK"])
                elements.append(("flop", self.label(view_name, instance), branch))
                inversions ^= int(pin == "Q_N")
                net = instance.pins.get("SCD")
                if net is None:
                    raise Broken(f"chain {chain}: SCD of {where} is open")
                continue

            if cell.latch and "D" in cell.direction and pin in ("Q", "Q_N"):
                gate = "GATE_N" if "GATE_N" in cell.direction else "GATE"
                root, inverted = self.clock_branch(view_name, instance.pins[gate])
                # Kept as the flop branch whose clock is low while the latch is open
                phase = inverted if gate == "GATE_N" else 1 - inverted
                elements.append(("latch", self.label(view_name, instance), (root, phase)))
                inversions ^= int(pin == "Q_N")
                net = instance.pins["D"]
                continue

            if cell.sequential or pin not in cell.function:
                raise Broken(f"chain {chain} passes {where} at pin {pin}")

            live, known, function = view.live_inputs(instance, cell, pin)
            if len(live) != 1:
                raise Broken(f"chain {chain} meets {where} with {len(live)} inputs that matter in shift")
            inversions ^= int(function({**known, live[0]: False}))
            net = instance.pins[live[0]]

    def check_lockup(self, chain, elements):
        """Every step between clock branches must pass a latch open in the launching clock's low phase."""
        launch = None
        latches = []
        for kind, label, branch in elements:
            if kind == "latch":
                latches.append(branch)
                continue
            if launch is not None and launch[1] != branch:
                if launch[1] not in latches:
                    raise Broken(f"chain {chain} steps from {launch[0]} ({launch[1][0]}) to {label} "
                                 f"({branch[0]}) with no lockup latch on the launching clock")
            launch = (label, branch)
            latches = []

    def reset_sources(self):
        """Asynchronous set and reset pins whose logic reaches a register output in shift."""
        memo = {}

        def reaches_register(view_name, net, depth=0):
            key = (view_name, net)
            if key in memo:
                return memo[key]
            memo[key] = None
            found = None
            if depth > 2000:
                raise Broken(f"reset logic behind {plain(net)} is deeper than 2,000 cells")
            if net not in self.views[view_name].value:
                step = self.step_back(view_name, net)
                if step[0] != "edge":
                    next_view, next_net, cell_pin = step
                    if cell_pin is None:
                        found = reaches_register(next_view, next_net, depth + 1)
                    else:
                        instance, pin = cell_pin
                        view = self.views[next_view]
                        cell = self.cells.get(instance.master)
                        if cell is None or cell.sequential:
                            found = self.label(next_view, instance)
                        else:
                            live = view.live_inputs(instance, cell, pin)[0] if pin in cell.function else []
                            for name in live:
                                found = reaches_register(next_view, instance.pins.get(name), depth + 1)
                                if found:
                                    break
            memo[key] = found
            return found

        faults = []
        for view_name, view in self.views.items():
            for instance in view.module.instances:
                cell = self.cells.get(instance.master)
                if cell is None or not cell.sequential:
                    continue
                for pin in ("RESET_B", "SET_B"):
                    net = instance.pins.get(pin)
                    if net is None:
                        continue
                    source = reaches_register(view_name, net)
                    if source:
                        faults.append(f"{pin} of {self.label(view_name, instance)} comes from {source}")
        return faults

    def reset_muxes(self):
        """Muxes that pass the rst_n pad in test mode: the roots of every asynchronous reset."""
        found = []
        for instance in self.chip.module.instances:
            cell = self.cells.get(instance.master)
            if cell is None or cell.sequential or "X" not in cell.function or set(cell.inputs()) != {"A0", "A1", "S"}:
                continue
            if self.chip.value.get(instance.pins.get("S")) != 1:
                continue
            net = instance.pins.get("A1")
            while True:
                step = self.step_back("chip", net)
                if step[0] != "chip":
                    break
                if step[2] is None:
                    net = step[1]
                    continue
                source, pin = step[2]
                driver = self.cells.get(source.master)
                if driver is None or driver.sequential or len(driver.inputs()) != 1:
                    break
                net = source.pins[driver.inputs()[0]]
            if step == ("edge", "rst_n"):
                found.append(instance)
        return found


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Cells with supply pins only (fill, decap, pad fillers and corners) are left
# out, as the flow's own final netlist does.
WRITE_NETLIST = """\
read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ set signal 1 }}
    }}
    if {{!$signal}} {{ lappend physical [$master getName] }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def netlist_of(path, out, label):
    path = pathlib.Path(path)
    if not path.exists():
        fail(f"no {label} netlist at {path}")
    if path.suffix != ".odb":
        return path
    written = out / f"{label}.v"
    script = out / f"{label}_write.tcl"
    script.write_text(WRITE_NETLIST.format(database=path.resolve(), netlist=written))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    (out / f"{label}_write.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not written.exists():
        fail(f"openroad could not write the {label} netlist from {path}, see {out / (label + '_write.log')}")
    return written


def delayed_cell_models(out):
    """The kit's cell models with a clock-to-Q delay on every flip-flop."""
    text = CELL_MODELS.read_text()
    parts = re.split(r"(?m)^(?=module\s)", text)
    changed = 0
    for index, part in enumerate(parts):
        name = re.match(r"module\s+(\w+)", part)
        if name and re.match(r"sg13g2_s?df", name.group(1)):
            part, count = re.subn(r"\b(buf|not)\s*\((Q|Q_N)\s*,", rf"\1 #({CLOCK_TO_Q_NS}) (\2,", part)
            changed += count > 0
            parts[index] = part
    if changed == 0:
        fail(f"no flip-flop output found to delay in {CELL_MODELS}")
    copy = out / "sg13g2_stdcell_delayed.v"
    copy.write_text("".join(parts))
    return copy


# The converter's black box with its outputs at 0 stands in for the bench's
# model, whose package has function outputs that Icarus cannot build.
def converter_stub(out):
    text = (ROOT / CONVERTER_PORTS).read_text().replace("(* blackbox *)", "")
    outputs = re.findall(r"\boutput\s+(?:wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text)
    if "endmodule" not in text or not outputs:
        fail(f"cannot read the converter's ports from {CONVERTER_PORTS}")
    text = text.replace("endmodule", "".join(f"  assign {name} = '0;\n" for name in outputs) + "\nendmodule")
    stub = out / "dual_adc_stub.sv"
    stub.write_text(text)
    return stub


def stub_models(out, modules, sources):
    """Empty modules for cells with no simulation model, such as bond pads."""
    known = set()
    for path in sources:
        known.update(re.findall(r"(?m)^\s*module\s+(\w+)", pathlib.Path(path).read_text()))
    pins = {}
    for module in modules:
        for instance in module.instances:
            if instance.master not in known:
                pins.setdefault(instance.master, set()).update(pin for pin, _ in instance.connections)
    if not pins:
        return []
    text = ""
    for master, names in sorted(pins.items()):
        ports = sorted(names)
        text += f"module {master} ({', '.join(ports)});\n"
        text += "".join(f"  inout {port};\n" for port in ports) + "endmodule\n\n"
    stub = out / "stub_models.v"
    stub.write_text(text)
    print(f"note: no simulation model for {', '.join(sorted(pins))}, simulated as empty modules")
    return [stub]


def simulation_netlist(path, module, out):
    """A copy in which no instance shares its name with a net, which Verilog forbids."""
    clashes = [instance for instance in module.instances if plain(instance.name) in module.declared]
    if not clashes:
        return path
    first = plain(clashes[0].name)
    text = pathlib.Path(path).read_text()
    for instance in clashes:
        renamed = f"{instance.name}_cell"
        if renamed.startswith("\\"):
            renamed += " "
        pattern = rf"(?m)^(\s*{re.escape(instance.master)}\s+){re.escape(instance.name)}(?=\s*\()"
        text, count = re.subn(pattern, lambda found: found.group(1) + renamed, text)
        if count != 1:
            fail(f"cannot rename instance {plain(instance.name)} in {path}")
        instance.name = renamed.strip()
    copy = out / f"{module.name}_simulated.v"
    copy.write_text(text)
    print(f"note: {len(clashes)} instances in {module.name} share their names with nets (first {first}); "
          f"they are renamed with _cell for simulation")
    return copy


def probe(instance, pin):
    # An escaped name ends at white space
    if instance.name.startswith("\\"):
        return f"dut.{instance.name} .{pin}"
    return f"dut.{instance.name}.{pin}"


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def trace_design(chip, partition, cells):
    design = Design(chip, partition, cells)
    if design.chip.value.get(design.boundary.pins.get("scan_en")) != 1:
        raise Broken(f"{PARTITION} scan_en is not held at 1 in shift")

    lengths = []
    inverted = []
    on_chain = set()
    for chain in range(CHAINS):
        elements, inversions = design.trace(chain)
        design.check_lockup(chain, elements)
        flops = [label for kind, label, _ in elements if kind == "flop"]
        latches = [label for kind, label, _ in elements if kind == "latch"]
        inside = sum(label.startswith(plain(design.boundary.name) + "/") for label in flops)
        branches = len(set(branch for kind, _, branch in elements if kind == "flop"))
        repeated = on_chain.intersection(flops)
        if repeated:
            raise Broken(f"chain {chain} shares {len(repeated)} flip-flops with another chain")
        on_chain.update(flops)
        print(f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {len(flops)} flip-flops "
              f"({inside} in {plain(design.boundary.name)}), {len(latches)} lockup latches, "
              f"{branches} clock branches, {'inverting' if inversions else 'not inverting'}")
        lengths.append(len(flops))
        inverted.append(inversions)

    left_out = []
    spares = []
    for (view, _), instance in design.flops.items():
        label = design.label(view, instance)
        if label in on_chain:
            continue
        if not SPARE.fullmatch(plain(instance.name)):
            left_out.append(label)
            continue
        fault = design.spare_fault(view, instance)
        if fault:
            raise Broken(f"spare flip-flop {label} is on no chain and is no unused spare: {fault}")
        spares.append(label)
    if left_out:
        raise Broken(f"{len(left_out)} scan flip-flops are on no chain, first {left_out[0]}")
    for label in sorted(spares):
        print(f"spare {label}: {SPARE_REASON}")
    if design.plain_flops:
        raise Broken(f"{len(design.plain_flops)} flip-flops have no scan input, first {design.plain_flops[0]}")
    faults = design.reset_sources()
    if faults:
        raise Broken(f"{len(faults)} asynchronous resets depend on registers in shift, first: {faults[0]}")
    muxes = design.reset_muxes()
    if not muxes:
        raise Broken("no reset mux passes the rst_n pad in test mode")
    converters = [instance for instance in chip.instances if instance.master == CONVERTER]
    if len(converters) != 1 or "clk" not in converters[0].pins:
        raise Broken(f"the chip holds {len(converters)} connected instances of {CONVERTER}, not one")
    enables = [(instance, pin) for instance in chip.instances for pin, bits in instance.connections
               if MEMORY_ENABLE.fullmatch(pin) and bits]
    if not enables:
        raise Broken("the chip holds no memory with a connected enable pin")

    print(f"trace: {len(on_chain)} flip-flops, every one on a chain but {len(spares)} unused spares; reset muxes "
          f"{', '.join(plain(mux.name) for mux in muxes)}; no asynchronous reset comes from a register in shift; "
          f"{len(enables)} enable pins on {len(set(instance.name for instance, _ in enables))} memories")
    return lengths, inverted, muxes, converters[0], enables, len(spares)


# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

def run_bench(args, out, files, modules, muxes, converter, enables, bits):
    files = [simulation_netlist(path, module, out) for path, module in zip(files, modules)]
    probes = out / "scan_shift_probes.svh"
    lines = [f"wire converter_clock = {probe(converter, 'clk')};",
             f"wire [{len(muxes) - 1}:0] reset_n;",
             f"wire [{len(enables) - 1}:0] memory_enable;"]
    lines += [f"assign reset_n[{index}] = {probe(mux, 'X')};" for index, mux in enumerate(muxes)]
    lines += [f"assign memory_enable[{index}] = {probe(instance, pin)};"
              for index, (instance, pin) in enumerate(enables)]
    probes.write_text("\n".join(lines) + "\n")

    models = delayed_cell_models(out)
    sources = [models, *KIT_MODELS, converter_stub(out), *files, ROOT / args.bench]
    sources += stub_models(out, modules, sources)
    image = out / "scan_shift.vvp"
    build = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", "-I", str(out), *map(str, sources)]
    result = subprocess.run(build, capture_output=True, text=True, cwd=ROOT)
    (out / "build.log").write_text(" ".join(build) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"iverilog stopped with code {result.returncode}, see {out / 'build.log'}")

    streams = out / "streams.txt"
    streams.unlink(missing_ok=True)
    run = ["vvp", "-n", str(image), f"+bits={bits}", f"+seed={args.seed}", f"+streams={streams}"]
    try:
        result = subprocess.run(run, capture_output=True, text=True, cwd=ROOT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"vvp ran past {args.timeout} s")
    (out / "run.log").write_text(" ".join(run) + "\n" + result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("SCAN_SHIFT")]
    for line in lines:
        print(line)
    if result.returncode != 0:
        fail(f"vvp stopped with code {result.returncode}, see {out / 'run.log'}")
    if not lines or lines[-1] != f"SCAN_SHIFT DONE {bits} cycles":
        fail(f"the bench did not finish, see {out / 'run.log'}")

    sent = []
    seen = []
    for line in streams.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or len(fields[1]) != CHAINS or len(fields[2]) != CHAINS:
            fail(f"unreadable line in {streams}: {line!r}")
        sent.append(fields[1][::-1])
        seen.append(fields[2][::-1])
    if len(sent) != bits:
        fail(f"{streams} holds {len(sent)} cycles, not {bits}")
    return lines, sent, seen


def compare_chains(lengths, inverted, sent, seen, bits):
    failures = []
    for chain in range(CHAINS):
        length = lengths[chain]
        wrong = []
        for cycle in range(length, bits):
            expected = str(int(sent[cycle - length][chain]) ^ inverted[chain])
            if seen[cycle][chain] != expected:
                wrong.append(cycle)
        compared = bits - length
        if wrong:
            unknown = sum(seen[cycle][chain] not in "01" for cycle in wrong)
            print(f"FAIL chain {chain}: {len(wrong)} of {compared} bits differ ({unknown} unknown), "
                  f"first at cycle {wrong[0]}; length {length}, {measured_delay(sent, seen, chain, inverted[chain])}")
            failures.append(f"chain {chain}")
        else:
            print(f"PASS chain {chain}: {compared} bits equal scan_in[{chain}] delayed by {length} cycles")
    return failures


def measured_delay(sent, seen, chain, inverted):
    """The delay at which the second half of the output follows the input, if any."""
    start = len(sent) // 2
    for delay in range(start + 1):
        if all(seen[cycle][chain] in "01" and int(seen[cycle][chain]) ^ inverted == int(sent[cycle - delay][chain])
               for cycle in range(start, len(sent))):
            return f"the output follows the input by {delay} cycles"
    return f"the output follows the input at no delay up to {start} cycles"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip", required=True, help="the chip's gate netlist (.v) or database (.odb)")
    parser.add_argument("--partition", required=True, help="the partition's gate netlist (.v) or database (.odb)")
    parser.add_argument("--out", default="build/own_checks/scan_shift")
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bits", type=int, default=0,
                        help="bits per chain; default twice the longest chain plus 500, at least 3,000")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    sys.setrecursionlimit(20000)

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    missing = [str(path) for path in LIBERTY + KIT_MODELS + [CELL_MODELS, ROOT / args.bench] if not path.exists()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # Netlists
    files = [netlist_of(args.chip, out, "chip"), netlist_of(args.partition, out, "partition")]
    try:
        cells = {}
        for path in LIBERTY:
            cells.update(read_liberty(path))
        chip = read_netlist(files[0]).get("pilot_scanner")
        partition = read_netlist(files[1]).get(PARTITION)
        if chip is None or partition is None:
            raise Broken(f"no module pilot_scanner in {files[0]} or no module {PARTITION} in {files[1]}")
        lengths, inverted, muxes, converter, enables, spares = trace_design(chip, partition, cells)
    except (Broken, ValueError) as error:
        fail(str(error))

    # Bits
    bits = args.bits or max(3000, 2 * max(lengths) + 500)
    if bits <= 2 * max(lengths):
        fail(f"{bits} bits do not exceed twice the longest chain ({max(lengths)})")
    lines, sent, seen = run_bench(args, out, files, [chip, partition], muxes, converter, enables, bits)
    failures = compare_chains(lengths, inverted, sent, seen, bits)

    # Converter clock, memory enables and resets, as the bench judged them
    if any(line.startswith("SCAN_SHIFT FAIL") for line in lines):
        failures.append(next(line for line in lines if line.startswith("SCAN_SHIFT FAIL"))[len("SCAN_SHIFT FAIL "):])
    elif not any(line.startswith("SCAN_SHIFT PASS") for line in lines):
        failures.append("the bench gave no verdict on the converter clock, memory enables and resets")
    if failures:
        fail(", ".join(failures))
    print(f"PASS check_scan_shift: {CHAINS} chains of {', '.join(map(str, lengths))} flip-flops, "
          f"{bits} random bits each (seed {args.seed}); {spares} unused spare flops outside the chains")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        fail(f"stopped on {type(error).__name__}: {error}")
