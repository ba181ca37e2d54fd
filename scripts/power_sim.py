#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sim.py  Workload runs on the chip netlist for power windows
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT     = pathlib.Path(os.path.abspath(__file__)).parent.parent
KIT      = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"

STDCELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PAD_MODELS      = KIT / "sg13g2_io/verilog/sg13g2_io.v"
SRAM_CORES      = [KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                   KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
LATCH_CELLS     = ROOT / "tests/power_cells.sv"
CONVERTER_MODEL = ROOT / "tb/dual_adc_model.sv"
WRAPPER         = ROOT / "tests/power_tb.sv"
WINDOWS         = {"idle": ("idle_start_ns", "idle_end_ns"), "search": ("search_start_ns", "search_end_ns")}
CAPTURE_MARKS   = ("capture_start_ns", "capture_end_ns")
RUN_TIMEOUT_S   = 3600


def fail(text):
    print(f"FAIL power_sim: {text}")
    sys.exit(1)


# Keeps a file's date when its text is the same, so that Verilator can skip
# an unchanged build
def write(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)
    return path


def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# ----------------------------------------------------------------------------
# Cell, pad and memory models
# ----------------------------------------------------------------------------

# Drops the cells that the repository models itself, whose latch functions
# the Liberty reader cannot turn into Verilog
def without_cells(text, names):
    kept, position, found = [], 0, set()
    header = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)
    while match := header.search(text, position):
        depth, end = 0, match.end() - 1
        while True:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
            end += 1
        kept.append(text[position:match.start()])
        if match.group(1) in names:
            found.add(match.group(1))
        else:
            kept.append(text[match.start():end + 1])
        position = end + 1
    kept.append(text[position:])
    return "".join(kept), found


def cell_models(folder):
    latches = set(re.findall(r"^module\s+(\w+)", LATCH_CELLS.read_text(), re.M))
    text, found = without_cells(STDCELL_LIBERTY.read_text(), latches)
    if found != latches:
        fail(f"{shown(STDCELL_LIBERTY)} lacks {', '.join(sorted(latches - found))}")
    liberty = write(folder / "cells.lib", text)
    models = folder / "cells.new.v"
    models.unlink(missing_ok=True)
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty {liberty}; write_verilog -noattr {models}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not models.exists():
        fail(f"yosys could not write cell models: {(result.stdout + result.stderr).strip()[-500:]}")
    text = models.read_text()
    models.unlink()
    return write(folder / "cells.v", text)


# Verilator refuses an input port that drives an inout, so the pads take
# their real direction, and the analog pad loses its two-way assignment,
# which carries no digital signal
def pad_models(folder):
    edits = {"sg13g2_IOPadIn": ("inout pad;", "input pad;"),
             "sg13g2_IOPadOut4mA": ("inout pad;", "output pad;"),
             "sg13g2_IOPadOut16mA": ("inout pad;", "output pad;"),
             "sg13g2_IOPadOut30mA": ("inout pad;", "output pad;")}
    done = set()

    def edit(match):
        name, body = match.group(1), match.group(0)
        if name in edits and edits[name][0] in body:
            done.add(name)
            return body.replace(*edits[name])
        if name == "sg13g2_IOPadAnalog" and body.count("assign ") == 2:
            done.add(name)
            return re.sub(r"\n\s*assign [^\n]*", "", body)
        return body

    text = re.sub(r"^module (\w+).*?^endmodule", edit, PAD_MODELS.read_text(), flags=re.S | re.M)
    if done != set(edits) | {"sg13g2_IOPadAnalog"}:
        fail(f"{shown(PAD_MODELS)} does not declare the expected pad ports")
    return write(folder / "pads.v", text)


def port_of(connection):
    match = re.match(r"\s*\.(\w+)", connection)
    return match.group(1) if match else None


# Verilator cannot join a concatenation to an inout port, as a netlist may
# connect the converter's supply pins. The converter's analog pins carry no
# digital signal, so the simulated copy of the netlist leaves them open.
def without_analog_pins(text):
    analog = set(re.findall(r"^\s*inout\s+wire\s*(?:\[[^\]]*\])?\s*(\w+)", CONVERTER_MODEL.read_text(), re.M))
    pieces, position = [], 0
    for match in re.finditer(r"\bdual_adc\s+(?:\\\S+|\w+)\s*\(", text):
        depth, index, start = 1, match.end(), match.end()
        connections, current = [], start
        while depth:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if character in "({":
                depth += 1
            elif character in ")}":
                depth -= 1
            if (character == "," and depth == 1) or depth == 0:
                connections.append(text[current:index])
                current = index + 1
            index += 1
        kept = [connection for connection in connections if port_of(connection) not in analog]
        pieces += [text[position:start], ",".join(kept), ")"]
        position = index
    pieces.append(text[position:])
    return "".join(pieces)


# Verilator refuses a net that has the name of an instance (the clock
# tree's repeaters), so the simulated copy renames such nets. Activity is
# read at the cells' pins, which keep their names.
def without_name_clashes(text):
    declared = r"^\s*{}\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*;"
    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+([A-Za-z_]\w*)\s*\(", text, re.M))
    ports = set(re.findall(declared.format("(?:input|output|inout)"), text, re.M))
    clashes = instances & (set(re.findall(declared.format("wire"), text, re.M)) - ports)
    if not clashes:
        return text
    taken = [name for name in clashes if re.search(rf"\b{name}_net\b", text)]
    if taken:
        fail(f"cannot rename the nets {', '.join(sorted(taken))}, whose names instances share")

    def rename(match):
        line_start = text.rfind("\n", 0, match.start()) + 1
        cell = re.fullmatch(r"\s*([A-Za-z_]\w*)\s+", text[line_start:match.start()])
        if cell and cell.group(1) not in ("wire", "input", "output", "inout"):
            return match.group(0)
        return match.group(0) + "_net"

    pattern = r"(?<![\w$\\])(" + "|".join(map(re.escape, sorted(clashes))) + r")(?![\w$])"
    return re.sub(pattern, rename, text)


def simulation_copy(source, target):
    return write(target, without_name_clashes(without_analog_pins(source.read_text())))


def memory_names(design):
    return [name for name in design["macros"] if name.startswith("RM_IHPSG13")]


def memory_models(design):
    return SRAM_CORES + [KIT / f"sg13g2_sram/verilog/{name}.v" for name in memory_names(design)]


# The Liberty files of the power check, as checks.mk lists them; a memory's
# view may sit in the platform or in the kit
def typical_libs(design):
    memories = []
    for name in memory_names(design):
        candidates = [PLATFORM / f"lib/{name}_typ_1p20V_25C.lib", KIT / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib"]
        memories.append(next((path for path in candidates if path.exists()), candidates[-1]))
    return [PLATFORM / "lib/sg13g2_stdcell_typ_1p20V_25C.lib", KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
            *memories, ROOT / "views/dual_adc_typ.lib"]


# A cell that no Liberty file describes has no function and draws no power
# (the bond pads), so it gets an empty model whose pins are inputs; a cell
# that has a Liberty view and no model stops the run
def physical_stubs(sources, netlists, libs, target):
    defined = set()
    for source in sources:
        defined |= set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", source.read_text(errors="replace"), re.M))
    pins = {}
    for netlist in netlists:
        text = netlist.read_text()
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(([^;]*)\);", text, re.M):
            if match.group(1) not in defined | {"module", "input", "output", "inout", "wire", "assign"}:
                pins.setdefault(match.group(1), set()).update(re.findall(r"\.(\w+)\s*\(", match.group(2)))
    described = set()
    for lib in libs:
        described |= set(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', lib.read_text(), re.M))
    if set(pins) & described:
        fail(f"no simulation model for {', '.join(sorted(set(pins) & described))}")
    lines = [f"module {name} ({', '.join(f'input wire {pin}' for pin in sorted(pins[name]))});\nendmodule\n"
             for name in sorted(pins)]
    return write(target, "".join(lines)), sorted(pins)


# ----------------------------------------------------------------------------
# Runs of the bench
# ----------------------------------------------------------------------------

def figures(text):
    return {match.group(1): match.group(2) for match in re.finditer(r"^FIGURE (\w+) (\S+)\s*$", text, re.M)}


def run(command, log):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"{' '.join(map(str, command[1:]))} ran past {RUN_TIMEOUT_S} s")
    log.write_text(result.stdout)
    return result.returncode, result.stdout


# A run passes as the bench's own runs do: its last line of its own is
# BENCH PASS, and nothing failed or crashed on the way
def bench_passed(code, text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    faults = [line for line in lines if line.startswith(("%Error", "ERROR", "BENCH FAIL"))]
    return code == 0 and not faults and bool(lines) and lines[-1].strip() == "BENCH PASS", faults


def window_run(simulator, plusargs, folder, name, start_ns, end_ns, expected):
    activity = folder / f"{name}.saif"
    activity.unlink(missing_ok=True)
    command = [simulator, *plusargs, f"+window_start_ns={start_ns}", f"+window_end_ns={end_ns}",
               f"+window_file={activity}"]
    code, text = run(command, folder / f"{name}.log")
    closed = re.search(r"^WINDOW closed (\S+)$", text, re.M)
    if code != 0 or not closed or abs(float(closed.group(1)) - float(end_ns)) > 0.05:
        fail(f"the {name} window's run did not reach {end_ns} ns, see {shown(folder / (name + '.log'))}")
    if re.search(r"^(%Error|ERROR|BENCH FAIL)", text, re.M):
        fail(f"the {name} window's run reported a fault, see {shown(folder / (name + '.log'))}")
    changed = [key for key, value in figures(text).items() if expected.get(key) != value]
    if changed:
        fail(f"the {name} window's run printed other figures than the whole run: {', '.join(changed)}")
    if not activity.exists() or not activity.read_text().rstrip().endswith(")"):
        fail(f"the {name} window's run left no complete {shown(activity)}")
    return activity


# ----------------------------------------------------------------------------
# Capture window
# ----------------------------------------------------------------------------

# Cycles at which the bench's script places its marks, its sends and the
# start of adc_clk; a command that takes an unknown time leaves the cycle
# unknown until the next "at"
def script_cycles(text):
    cycle, marks, sends, started = None, {}, [], None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "at":
            cycle = int(words[1])
        elif words[0] == "wait":
            cycle = None if cycle is None else cycle + int(words[1])
        elif words[0] == "figure":
            marks[words[1]] = cycle
        elif words[0] == "mark_search" and sends:
            marks.setdefault("search_sent", sends[-1])
        elif words[0] == "adc_start":
            started = int(words[1])
            cycle = None
        elif words[0] == "send":
            sends.append(cycle)
            cycle = None
        elif words[0] not in ("strobe", "signal"):
            cycle = None
    return marks, started


# The workload marks no window with capture running and no search. Its
# script starts capture, checks the cycle at which adc_clk starts, and sends
# the first search a snapshot later, so the window ends where that search's
# packet begins and is as long as the search window. The script's cycles
# become times through the two idle marks, which it places by cycle too.
def capture_window(found, script):
    if all(mark in found for mark in CAPTURE_MARKS):
        return float(found[CAPTURE_MARKS[0]]), float(found[CAPTURE_MARKS[1]]), "the bench's marks"
    marks, started = script_cycles(script.read_text())
    first, last = WINDOWS["idle"]
    needed = {first: marks.get(first), last: marks.get(last), "search packet": marks.get("search_sent"),
              "adc_clk start": started}
    unknown = [name for name, cycle in needed.items() if cycle is None]
    if unknown:
        fail(f"{shown(script)} places no {', '.join(unknown)} at a known cycle, so no capture window can be taken")
    period = (float(found[last]) - float(found[first])) / (marks[last] - marks[first])

    def time_of(cycle):
        return float(found[first]) + (cycle - marks[first]) * period

    end = time_of(marks["search_sent"])
    start = end - (float(found[WINDOWS["search"][1]]) - float(found[WINDOWS["search"][0]]))
    if start <= time_of(started):
        fail(f"capture runs for less than the search window before the search in {shown(script)}")
    return round(start, 1), round(end, 1), (f"cycles {started} (adc_clk starts) to {marks['search_sent']} (search "
                                            f"packet) of {shown(script)}, {period:.4f} ns a cycle")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the chip's netlist, then its blocks'")
    parser.add_argument("--spef", help="the chip's parasitics, for the power check")
    parser.add_argument("--block-spef", nargs=2, action="append", default=[], metavar=("INSTANCE", "SPEF"),
                        help="a block's parasitics, with --spef")
    parser.add_argument("--design", default="designs/pilot_scanner.json")
    parser.add_argument("--threads", type=int, default=4, help="jobs of the build")
    parser.add_argument("--simulate-only", action="store_true", help="stop before the power check")
    parser.add_argument("--out", default="build/own_checks/power_sim")
    args = parser.parse_args()

    # Inputs
    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    netlists = [pathlib.Path(os.path.abspath(path)) for path in args.netlist]
    bench_files = [ROOT / name for name in bench["files"]] + [CONVERTER_MODEL, WRAPPER]
    memories = memory_models(design)
    libs = typical_libs(design)
    needed = [*netlists, STDCELL_LIBERTY, PAD_MODELS, LATCH_CELLS, *memories, *bench_files, *libs]
    missing = [str(path) for path in needed if not path.exists()]
    missing += [path for path in [args.spef, *(path for _, path in args.block_spef)] if path and not os.path.exists(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    if not re.search(rf"^\s*module\s+{design['top']}\b", netlists[0].read_text(), re.M):
        fail(f"{netlists[0]} defines no module {design['top']}")
    workload = [entry for entry in bench["plusargs"] if "test=workload" in entry]
    if not workload:
        fail(f"{args.design} names no workload run")
    period_ns = design["clocks"][0]["period_ns"]
    plusargs = workload[0].split() + [f"+period_ns={period_ns}"]

    folder = ROOT / args.out
    models = folder / "models"
    models.mkdir(parents=True, exist_ok=True)

    # Models
    libraries = [cell_models(models), LATCH_CELLS, pad_models(models), *memories]
    simulated = [simulation_copy(netlist, models / f"netlist_{index}.v") for index, netlist in enumerate(netlists)]
    stubs, physical = physical_stubs(libraries + simulated + bench_files, simulated, libs, models / "physical.v")
    libraries.append(stubs)
    if physical:
        print(f"cells without function, simulated empty: {', '.join(physical)}")

    # Build
    simulator = folder / "obj" / "workload_sim"
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "+define+FUNCTIONAL",
               "--Mdir", str(folder / "obj"), "-o", simulator.name]
    for library in libraries:
        command += ["-v", str(library)]
    command += [*map(str, simulated), *map(str, bench_files)]
    print(f"building {', '.join(str(shown(path)) for path in netlists)} with the bench")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not simulator.exists():
        print("\n".join(line for line in result.stderr.splitlines() if line.startswith("%Error"))[:3000])
        fail(f"verilator stopped with code {result.returncode}, see {shown(folder / 'build.log')}")

    # Whole run
    log = folder / "workload.log"
    code, text = run([simulator, *plusargs], log)
    passed, faults = bench_passed(code, text)
    for line in faults[:5]:
        print(line)
    if not passed:
        fail(f"the workload run on the netlist did not end in BENCH PASS, see {shown(log)}")
    found = figures(text)
    print(f"workload run: BENCH PASS, {found.get('cycles', '?')} cycles, pass_cycles {found.get('pass_cycles', '?')}")

    # Window runs
    for first, last in WINDOWS.values():
        if first not in found or last not in found:
            fail(f"{shown(log)} gives no FIGURE {first} and {last}")
    bounds = {name: (found[first], found[last]) for name, (first, last) in WINDOWS.items()}
    test = re.search(r"[+]test=(\S+)", workload[0]).group(1)
    capture_start, capture_end, source = capture_window(found, ROOT / "tests/cases" / f"{test}.txt")
    bounds["capture"] = (f"{capture_start:.1f}", f"{capture_end:.1f}")
    write(folder / "capture.window", f"{capture_start:.1f} {capture_end:.1f}\n")
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        jobs = {name: pool.submit(window_run, simulator, plusargs, folder, name, start, end, found)
                for name, (start, end) in bounds.items()}
        activity = {name: job.result() for name, job in jobs.items()}
    for name, (start, end) in bounds.items():
        print(f"{name:7s} window {start} to {end} ns: {shown(activity[name])}")
    print(f"capture window from {source}")
    if args.simulate_only:
        return

    # Power check
    check = [sys.executable, str(ROOT / "scripts/check_idle_power.py"), "--netlist", *map(str, netlists),
             "--top", design["top"], "--libs", *map(str, libs), "--idle-saif", str(activity["idle"]),
             "--search-saif", str(activity["search"]), "--capture-saif", str(activity["capture"]),
             "--capture-window", bounds["capture"][0], bounds["capture"][1],
             "--log", str(log), "--scope", f"{bench['top']}/dut",
             "--out", str(folder / "check")]
    for clock in design["clocks"]:
        check += ["--clock", clock["port"], str(clock["period_ns"])]
    if args.spef:
        check += ["--spef", args.spef]
    for instance, path in args.block_spef:
        check += ["--block-spef", instance, path]
    result = subprocess.run(check, cwd=ROOT)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
