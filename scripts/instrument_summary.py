#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# instrument_summary.py  Timing and power summary for the instrument team
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_NAMES = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
              "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# Corner: timing folder, standard cells, pads, memories
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ":  ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}
REQUIRED_CORNERS = ("slow", "fast")

TOP = "pilot_scanner"
MAIN_SDC = "constraints/pilot_scanner_func.sdc"
SCAN_BENCH = "tests/scan_shift_tb.sv"
CHAINS = 4

# Port group: title, direction at the pins, number of pins
GROUPS = {
    "host_rx_inputs":  ("``host_rx_data[7:0]``, ``host_rx_valid``", "input", 9),
    "host_rx_ready":   ("``host_rx_ready``", "output", 1),
    "host_tx_outputs": ("``host_tx_data[7:0]``, ``host_tx_valid``", "output", 9),
    "gps_strobe":      ("``gps_strobe``", "input", 1),
}
CONVERTER_PINS = 20

# OpenSTA and sign-off read the same files, so their slacks agree to rounding
AGREEMENT_NS = 0.002

# Folders directly under the build folder, for naming files of another build
BUILD_FOLDERS = ("matched_filter", "pilot_scanner", "so", "own_checks", "handoff", "signoff_run", "ci")

UNMATCHED = re.compile(r"warning|error|not found|black box|unknown", re.IGNORECASE)


class Summary:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)


def relative(path):
    """A path as seen from the project's root; build/ may be a link."""
    path = Path(path).resolve()
    for base, prefix in (((ROOT / "build").resolve(), Path("build")), (ROOT.resolve(), Path("."))):
        try:
            return str(prefix / path.relative_to(base))
        except ValueError:
            continue
    return str(path)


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


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Sign-off run folder
# ----------------------------------------------------------------------------

def read_report(summary, run):
    path = run / "report.json"
    if not path.is_file():
        summary.fail(f"the run folder {run} has no report.json")
        return None
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        summary.fail(f"{path} is not readable JSON ({error})")
        return None
    for key in ("verdict", "figures", "checks", "inputs", "top"):
        if key not in report:
            summary.fail(f"{path} holds no '{key}'")
            return None
    if report["top"] != TOP:
        summary.fail(f"{path} is a run of {report['top']}, not of {TOP}")
        return None
    return report


def check_inputs(summary, report, corners):
    """Files that the timing sessions read must be those the run read."""
    names = [MAIN_SDC]
    for corner in corners:
        names.append(f"views/dual_adc_{corner}.lib")
        names.append(f"build/matched_filter/abstract/{corner}/matched_filter.lib")
    for name in names:
        recorded = report["inputs"].get(name)
        if recorded is None:
            summary.fail(f"report.json lists no input {name}, so the run's copy of it is unknown")
        elif not (ROOT / name).is_file():
            summary.fail(f"{name} is missing")
        elif sha256(ROOT / name) != recorded:
            summary.fail(f"{name} has changed since the run (sha256 differs from report.json)")


def timing_corners(summary, run):
    found = {}
    for corner, (folder, *_) in CORNERS.items():
        if (run / "timing" / "func" / folder / "sta.tsv").is_file():
            found[corner] = folder
        elif corner in REQUIRED_CORNERS:
            summary.fail(f"the run has no functional timing at the {corner} corner "
                         f"({relative(run / 'timing' / 'func' / folder / 'sta.tsv')} missing)")
    return found


def read_sta_table(summary, path):
    """Clock periods and each endpoint's worst slack from sign-off's table."""
    table = {"clocks": {}, "slacks": []}
    if not path.is_file():
        summary.fail(f"missing sign-off timing table {relative(path)}")
        return None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock" and len(fields) >= 3:
            table["clocks"][fields[1]] = float(fields[2])
        elif fields[0] == "slack" and len(fields) >= 7:
            table["slacks"].append({"side": fields[1], "role": fields[2], "slack": float(fields[4]),
                                    "end": fields[5], "start": fields[6]})
    if not table["slacks"] or not table["clocks"]:
        summary.fail(f"{relative(path)} holds no slack or clock rows")
        return None
    return table


def check_items(summary, report, check, prefix):
    """Items of one check whose names start with prefix."""
    if check not in report["checks"]:
        summary.fail(f"report.json holds no check '{check}' (its report is missing from the run)")
        return []
    items = [item for item in report["checks"][check].get("items", []) if item["name"].startswith(prefix)]
    if not items:
        summary.fail(f"report.json's check '{check}' has no item {prefix}*")
    return items


def read_shift(summary, run, report, corners):
    """Scan shift clock and worst slacks of the shift mode."""
    shift = {}
    items = check_items(summary, report, "slack", "")
    for corner, folder in corners.items():
        table = read_sta_table(summary, run / "timing" / "shift" / folder / "sta.tsv")
        if table is None:
            continue
        if "clk" not in table["clocks"]:
            summary.fail(f"the shift mode at {folder} defines no clock clk")
            continue
        entry = {"period": table["clocks"]["clk"]}
        for check, figure in (("setup", "setup_slack"), ("hold", "hold_slack")):
            name = f"{figure}_shift_{folder}_ns"
            if name not in report["figures"]:
                summary.fail(f"report.json has no figure {name}")
                continue
            value = report["figures"][name]
            path = ""
            for item in items:
                if item["name"] not in (f"{check}/shift/{folder}", f"output_{check}/shift/{folder}"):
                    continue
                match = re.match(r"(-?[0-9.eE+-]+) ns \(at least 0\), (\S+) to ([^;\s]+)", item["text"])
                if match and abs(float(match.group(1)) - value) < 1e-3:
                    path = f"{match.group(2)} to {match.group(3)}"
            if not path:
                summary.fail(f"no slack item of report.json gives the path of {name}")
            entry[check] = (value, path)
        shift[corner] = entry
    return shift


def read_ir(summary, report):
    rails = {}
    pattern = re.compile(r"([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.eE+-]+) mV at (\S+) \(([^)]*)\)")
    for item in check_items(summary, report, "ir", "drop/"):
        match = pattern.match(item["text"])
        if not match:
            summary.fail(f"unreadable IR-drop item {item['name']}: {item['text']}")
            continue
        rails[item["name"].split("/", 1)[1]] = {
            "percent": float(match.group(1)), "limit": float(match.group(2)), "millivolt": float(match.group(3)),
            "where": f"{match.group(4)} ({match.group(5)})", "status": item["status"]}
    for rail in ("VDD", "VSS"):
        if rails and rail not in rails:
            summary.fail(f"signoff's IR report has no drop for the core rail {rail}")
    return rails


# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_power(summary, path, required):
    if not path.is_file():
        if required:
            summary.fail(f"missing power report {relative(path)}")
        return None
    groups = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 5 and fields[0] in POWER_GROUPS:
            try:
                groups[fields[0]] = float(fields[4]) * 1e3
            except ValueError:
                pass
    missing = [group for group in POWER_GROUPS if group not in groups]
    if missing:
        summary.fail(f"{relative(path)} has no {', '.join(missing)} row")
        return None
    groups["cells"] = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    return groups


def read_power_session(summary, own, windows):
    """The power sessions must read typical Liberty only."""
    for window in windows:
        path = own / "idle_power" / f"{window}.tcl"
        if not path.is_file():
            summary.fail(f"missing power session script {relative(path)}")
            continue
        libraries = re.findall(r"^read_liberty\s+(\S+)", path.read_text(), re.MULTILINE)
        if not libraries:
            summary.fail(f"{relative(path)} reads no Liberty")
        for library in libraries:
            if "typ" not in Path(library).name:
                summary.fail(f"{relative(path)} reads {library}, which is not a typical view")


def sections(lines, start, end):
    """Runs of lines from one that matches start to one that matches end."""
    found, current = [], None
    for line in lines:
        if current is None and re.search(start, line):
            current = [line]
        elif current is not None:
            current.append(line)
            if re.search(end, line):
                found.append(current)
                current = None
    return found


def run_database(report):
    """The chip's final database among the sign-off run's inputs, in its flow
    variant's folder (base, or eco for a metal-only change), or None."""
    paths = [path for path in report["inputs"]
             if re.fullmatch(rf"build/{TOP}/results/ihp-sg13g2/{TOP}/[^/]+/6_final\.odb", path)]
    return paths[0] if len(paths) == 1 else None


def read_insertion(summary, lines, run_odb):
    found = {}
    for section in sections(lines, r"^DATABASE=", r"^(PASS|FAIL) check_insertion"):
        # The chip's database lies in its flow variant's folder (base, or eco
        # for a metal-only change); the partition's in its own block's.
        level = "chip" if re.search(rf"/{TOP}/results/[^ ]*/{TOP}/[^/ ]+/6_final\.odb", section[0]) else "partition"
        entry = {"verdict": section[-1].strip()}
        for line in section:
            match = re.match(r"insertion\s+([0-9.]+) ns at the slow corner with derates \(limit ([0-9.]+) ns\)", line)
            if match:
                entry["insertion"], entry["limit"] = float(match.group(1)), float(match.group(2))
            match = re.match(r"registers\s+([0-9.]+) to ([0-9.]+) ns, latest (\S+)", line)
            if match:
                entry["registers"] = (float(match.group(1)), float(match.group(2)), match.group(3))
            match = re.match(r"block\s+(\S+) ([0-9.]+) ns at its pin plus ([0-9.]+) ns inside, ([0-9.]+) ns", line)
            if match:
                entry["block"] = (match.group(1), float(match.group(2)), float(match.group(3)), float(match.group(4)))
        database = re.match(r"DATABASE=(\S+)", section[0]).group(1)
        if level == "chip" and run_odb is not None and not same_file(database, run_odb):
            summary.fail(f"the chip's insertion check read {database}, not the run's database {run_odb}")
        if "insertion" not in entry:
            summary.fail(f"the {level}'s insertion check printed no insertion line")
            continue
        found[level] = entry
    for level in ("chip", "partition"):
        if level not in found:
            summary.fail(f"the own checks' output holds no insertion check of the {level}")
    if "chip" in found and "block" not in found["chip"]:
        summary.fail("the chip's insertion check printed no line for the partition's clock pin")
    return found


def read_flat_insertion(summary, own, run):
    path = own / "flat_timing" / "summary.txt"
    if not path.is_file():
        summary.fail(f"missing flat timing summary {relative(path)}")
        return {}
    text = path.read_text()
    match = re.search(r"^top\s+(\S+)", text, re.MULTILINE)
    if not match or not same_file(match.group(1), run / "layout" / "final.v"):
        summary.fail(f"{relative(path)} does not time the run's netlist {relative(run / 'layout' / 'final.v')}")
    found = {}
    for level, least, most, count, pin in re.findall(
            r"insertion of clk from its pad, slow corner, (top|block) registers: ([0-9.]+) to ([0-9.]+) ns "
            r"over (\d+), latest (\S+)", text):
        found[level] = (float(least), float(most), int(count), pin)
    for level in ("top", "block"):
        if level not in found:
            summary.fail(f"{relative(path)} has no insertion line for the {level} registers")
    return found


def read_current_density(summary, lines, run):
    """Reads the current-density check's table: one row a layer, the worst segment over every rail.

    The own checks may run side by side (make -j), so the check's lines can be interleaved with other
    checks' output: every line after the check's command is read, and only the check's own row formats
    (rail lines, layer rows and verdicts) are taken, up to its verdict.
    """
    starts = [index for index, line in enumerate(lines) if "scripts/check_current_density.py" in line]
    if not starts:
        summary.fail("the own checks' output holds no current-density check")
        return None
    section = lines[starts[-1]:]
    command = " ".join(line.strip().rstrip("\\") for line in section[:2])
    files = re.findall(r"(\S+\.current\.csv)", command)
    if not files or not all(same_file(Path(name).parent, run / "ir") for name in files):
        summary.fail("the current-density check did not read the run's ir/*.current.csv")
    rails = {Path(name).name[:-len(".current.csv")] for name in files}
    row_format = re.compile(r"(\S+)\s+(\S+)\s+\(([^)]*)\)\s+\(([^)]*)\)\s+([0-9.]+) mA\s+([0-9.]+ (?:um|cuts?))\s+"
                            r"([0-9.]+) (mA/um|mA/cut)\s+([0-9.eE+-]+)\s+([0-9.]+)%$")
    layers, verdicts, judged, header = {}, [], {}, False
    for line in section[2:]:
        line = line.rstrip()
        match = re.match(r"(\S+): (\d+) segments, (\d+) judged, (\d+) on no conductor of the net$", line)
        if match and match.group(1) in rails:
            judged[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
            continue
        if re.match(r"Layer\s+Net\s+From \(um\)\s+To \(um\)\s+Current\s+Width\s+Density\s+Limit\s+Share$", line):
            header = True
            continue
        match = row_format.match(line)
        if match and header and match.group(2) in rails:
            layer = match.group(1)
            if layer in layers:
                summary.fail(f"the current-density check printed {layer} twice")
            layers[layer] = {"density": float(match.group(7)), "unit": match.group(8),
                             "limit": float(match.group(9)), "share": float(match.group(10)),
                             "net": match.group(2), "where": f"({match.group(3)}) to ({match.group(4)})"}
            continue
        match = re.match(r"(PASS|FAIL) check_current_density: (.*)", line)
        if match:
            verdicts.append((match.group(1), match.group(2)))
            if match.group(1) == "PASS":
                break
            continue
        if verdicts:
            break
    missing = sorted(rails - set(judged))
    if missing:
        summary.fail(f"the current-density check printed no segment count for {', '.join(missing)}")
    if not layers:
        summary.fail("the current-density check printed no layer line")
    if not verdicts:
        summary.fail("the current-density check printed no verdict")
    return {"layers": layers, "verdicts": verdicts, "rails": judged}


def read_scan(summary, lines):
    chains, bits, verdict, held = {}, {}, None, None
    for line in lines:
        match = re.match(r"chain (\d+): scan_in\[\d+\] to scan_out\[\d+\], (\d+) flip-flops .*?(\d+) lockup latches", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        match = re.match(r"(PASS|FAIL) chain (\d+): (\d+) bits equal scan_in\[\d+\] delayed by (\d+) cycles", line)
        if match:
            bits[int(match.group(2))] = (match.group(1), int(match.group(3)))
        match = re.match(r"(PASS|FAIL) check_scan_shift: (.*)", line)
        if match:
            verdict = (match.group(1), match.group(2))
        match = re.match(r"SCAN_SHIFT PASS converter clock held low and resets released for (\d+) cycles", line)
        if match:
            held = int(match.group(1))
    if verdict is None:
        summary.fail("the own checks' output holds no scan shift verdict")
    for chain in range(CHAINS):
        if chain not in chains or chain not in bits:
            summary.fail(f"the scan shift check printed no result for chain {chain}")
    bench = ROOT / SCAN_BENCH
    match = re.search(r"CLK_PERIOD_NS\s*=\s*([0-9.]+)", bench.read_text()) if bench.is_file() else None
    if not match:
        summary.fail(f"no CLK_PERIOD_NS in {SCAN_BENCH}")
    return {"chains": chains, "bits": bits, "verdict": verdict, "held": held,
            "period": float(match.group(1)) if match else None}


def read_power_windows(summary, lines, run, measured):
    windows = {}
    for line in lines:
        match = re.match(r"(\w+)\s+window ([0-9.]+) to ([0-9.]+) ns, activity", line)
        if match:
            windows[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for window in measured:
        if window not in windows:
            summary.fail(f"the idle-power check printed no {window} window")
    commands = [line for line in lines if "scripts/check_idle_power.py" in line]
    spef = None
    for index, line in enumerate(lines):
        match = re.search(r"--spef (\S+)", line)
        if match and any("check_idle_power.py" in earlier for earlier in lines[max(0, index - 3):index + 1]):
            spef = match.group(1)
    typical = run / "parasitics" / f"{CORNERS['typ'][0]}.spef"
    if not commands or spef is None or not same_file(spef, typical):
        summary.fail(f"the idle-power check did not read the run's typical parasitics {relative(typical)}")
    return windows


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

def libraries(corner):
    _, cells, pads, memories = CORNERS[corner]
    found = [PLATFORM / "lib" / f"sg13g2_stdcell_{cells}.lib", KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{pads}.lib"]
    for name in SRAM_NAMES:
        options = [PLATFORM / "lib" / f"{name}_{memories}.lib", KIT / "sg13g2_sram" / "lib" / f"{name}_{memories}.lib"]
        found.append(next((option for option in options if option.is_file()), options[-1]))
    found.append(ROOT / "views" / f"dual_adc_{corner}.lib")
    found.append(ROOT / "build" / "matched_filter" / "abstract" / corner / "matched_filter.lib")
    return [str(path) for path in found]


def run_session(arguments, run, corner, folder, work):
    result = work / f"{corner}.tsv"
    if result.exists():
        result.unlink()
    environment = dict(os.environ, TOP=TOP, NETLIST=str(arguments.netlist),
                       SPEF=str(run / "parasitics" / f"{folder}.spef"),
                       CELLS=str(ROOT / "scripts" / "flat_timing_cells.v"), LIBS=" ".join(libraries(corner)),
                       SDC=str(ROOT / MAIN_SDC), MODE="func", CORNER=folder, RESULT=str(result))
    log = work / f"{corner}.log"
    with open(log, "w") as stream:
        process = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-exit", "-threads", "1",
                                  str(ROOT / "scripts" / "instrument_timing.tcl")],
                                 cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    return corner, process.returncode, log, result


def read_session(summary, corner, returncode, log, result):
    text = log.read_text() if log.is_file() else ""
    failed = [line for line in text.splitlines() if line.startswith(("FAIL", "Error"))]
    if returncode or failed or not result.is_file():
        summary.fail(f"the timing session at the {corner} corner failed (exit {returncode}): "
                     f"{failed[0] if failed else 'see ' + relative(log)}")
        return None
    unmatched = [line for line in text.splitlines() if UNMATCHED.search(line)]
    if unmatched:
        summary.fail(f"the timing session at the {corner} corner warned: {unmatched[0]} (see {relative(log)})")
        return None
    paths, done = {}, False
    for line in open(result):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "path":
            group, side, pin, value = fields[1:5]
            paths[(group, side, pin)] = None if value == "none" else (float(value), fields[5], fields[6])
        elif fields[0] == "done":
            done = True
    if not done:
        summary.fail(f"the timing session at the {corner} corner ended early ({relative(result)})")
        return None
    for group, (_, _, count) in list(GROUPS.items()) + [("converter", (None, None, CONVERTER_PINS))]:
        for side in ("max", "min"):
            pins = [key for key in paths if key[0] == group and key[1] == side]
            if len(pins) != count:
                summary.fail(f"the {corner} session timed {len(pins)} pins of {group} ({side}), not {count}")
    return paths


def compare(summary, corner, paths, table):
    """Every sign-off row on the same pins must agree with the session."""
    rows = {}
    for row in table["slacks"]:
        rows.setdefault((row["side"], row["start"], row["end"]), row["slack"])
    ends = {}
    for row in table["slacks"]:
        ends.setdefault((row["side"], row["end"]), []).append(row)
    compared = 0
    for (group, side, pin), found in paths.items():
        if found is None:
            continue
        value, start, end = found
        if group in ("host_rx_ready", "host_tx_outputs"):
            matches = [row for row in ends.get((side, pin), []) if row["role"].startswith("output")]
            if not matches:
                summary.fail(f"sign-off's {corner} table has no {side} row for the output {pin}")
                continue
            reference = matches[0]["slack"]
        else:
            reference = rows.get((side, start, end))
            if reference is None:
                earlier = [row["slack"] for row in table["slacks"] if row["side"] == side and row["start"] == pin]
                if earlier and value > min(earlier) + AGREEMENT_NS:
                    summary.fail(f"the {corner} session finds {value:.3f} ns from {pin}, "
                                 f"but sign-off has {min(earlier):.3f} ns from it")
                continue
        compared += 1
        if abs(reference - value) > AGREEMENT_NS:
            summary.fail(f"the {corner} session finds {value:.4f} ns on {start} to {end}, sign-off {reference:.4f} ns")
    if not compared:
        summary.fail(f"no path of the {corner} session could be compared with sign-off's table")
    return compared


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join("   " + line for line in lines) + "\n"


def heading(text):
    return f"{text}\n{'=' * len(text)}\n"


def paragraph(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False) + "\n"


def group_worst(paths, group, side):
    found = [(entry[0], pin, entry[1], entry[2]) for (name, which, pin), entry in paths.items()
             if name == group and which == side and entry is not None]
    return min(found) if found else None


def status(met):
    return "met" if met else "not met"


def write_document(arguments, report, data):
    corners = data["corners"]
    order = [corner for corner in CORNERS if corner in corners]
    paths = data["paths"]
    parts = []
    add = parts.append

    add(".. " + "-" * 76 + "\n"
        ".. instrument_summary.rst  Timing and power summary for instrument makers\n"
        ".. " + "-" * 76 + "\n")
    add("=" * 42 + "\nPilot PN Scanner: Timing and Power Summary\n" + "=" * 42 + "\n")
    run_name = f" of run {arguments.run_name}" if arguments.run_name else ""
    add(paragraph(f"This summary is generated by ``scripts/instrument_summary.py`` from the sign-off folder"
                  f"{run_name}, ``{repository_path(arguments.run)}``, and from the project's own checks in "
                  f"``{repository_path(arguments.own)}`` with their printed output "
                  f"``{repository_path(arguments.own_log)}``. "
                  f"It is not edited by hand."))

    # Design and run
    add(heading("1. Design and run"))
    path = run_database(report)
    odb = report["inputs"][path] if path else "not recorded"
    open_checks = [name for name, check in report["checks"].items() if check.get("status") not in ("pass", "n/a")]
    verdict = report["verdict"]
    add(paragraph(f"The pilot PN scanner is a full chip in IHP SG13G2. The run timed it flat with extracted "
                  f"parasitics and 5% derates, with the matched filter partition by its Liberty view, on the "
                  f"routed database whose sha256 begins {odb[:16]}. It ended SIGNOFF {verdict}, so the chip is "
                  f"{'signed off' if verdict == 'PASS' else 'not signed off'}." +
                  (f" The checks that did not pass are {', '.join(open_checks)}." if open_checks else "")))
    add(paragraph("Figures marked *estimate* rest on the converter abstract or on a typical-only model. "
                  "Slacks are in ns, and a negative slack is a miss."))
    if len(order) < len(CORNERS):
        absent = [corner for corner in CORNERS if corner not in order]
        add(paragraph(f"The run has no functional timing at the {' and '.join(absent)} corner."))

    # Host link
    add(heading("2. Host link and strobe at the pins"))
    add(paragraph("The host link is system-synchronous to ``host_clk`` at 50 MHz. Inputs are valid 12 ns "
                  "after the ``host_clk`` edge and held 2 ns at the pins, and outputs must be valid within 12 ns "
                  "into 10 pF. ``gps_strobe`` keeps no phase to any clock, so it is bounded to 8 ns from the pin "
                  "to the first synchronizer stage and has no hold check. The worst slack of each port group in "
                  "functional mode is listed below by corner."))
    rows, worst_link = [], None
    for group, (title, direction, _) in GROUPS.items():
        for side, check in (("max", "setup"), ("min", "hold")):
            cells = []
            for corner in order:
                worst = group_worst(paths[corner], group, side)
                cells.append("no check" if worst is None else f"{worst[0]:+.3f}")
                if worst is not None and (worst_link is None or worst[0] < worst_link[0]):
                    worst_link = (worst[0], corner)
            label = "8 ns bound" if group == "gps_strobe" and check == "setup" else check
            source = "sign-off" if direction == "output" else "OpenSTA"
            rows.append([title, direction, label] + cells + [source])
    add(table(["Port group", "Direction", "Check"] + order + ["Source"], rows))
    add(paragraph(f"The least slack is {worst_link[0]:+.3f} ns at the {worst_link[1]} corner, so the pin "
                  f"timing is {status(worst_link[0] >= 0)} at every corner. Output slacks are read from "
                  f"sign-off's timing tables. Input slacks are timed by ``scripts/instrument_timing.tcl`` in "
                  f"OpenSTA on the run's netlist, parasitics and functional SDC, one search for each pin, since "
                  f"sign-off's tables keep only the worst path of each endpoint. On every path that both report "
                  f"the two agree within {AGREEMENT_NS * 1000:.0f} ps "
                  f"({', '.join(str(data['compared'][corner]) + ' paths at ' + corner for corner in order)})."))
    add(paragraph("The worst pin of each group is listed below, at the slow corner for setup and at the fast "
                  "corner for hold."))
    rows = []
    for group, (title, _, _) in GROUPS.items():
        for side, check, corner in (("max", "setup", "slow"), ("min", "hold", "fast")):
            worst = group_worst(paths[corner], group, side)
            if worst is None:
                rows.append([title, check, "no check", "false path by the constraints"])
            else:
                rows.append([title, check, f"{worst[0]:+.3f}", f"``{worst[2]}`` to ``{worst[3]}``"])
    add(table(["Port group", "Check", "Slack", "Path"], rows))

    # Converter
    add(heading("3. Converter data window"))
    add(paragraph("The converter's I and Q are valid 6 ns after the rising edge of its clock and held 1 ns "
                  "after the next one. The boundary registers of ``u_capture`` take them on ``adc_clk``, the "
                  "main clock divided by 24. Their worst slacks are listed below. Every figure is an estimate, "
                  "since it rests on the converter abstract, whose one set of figures serves every corner with "
                  "10% derates."))
    rows = []
    for side, check in (("max", "setup, valid 6 ns after the edge"), ("min", "hold, held 1 ns")):
        cells = []
        for corner in order:
            worst = group_worst(paths[corner], "converter", side)
            cells.append(f"{worst[0]:+.3f} *estimate*")
        rows.append([check] + cells)
    add(table(["Check"] + order, rows))

    # Insertion
    chip, partition, flat = data["insertion"]["chip"], data["insertion"]["partition"], data["flat"]
    limit = chip["limit"]
    add(heading("4. Main-clock insertion delay"))
    add(paragraph("The insertion delay of ``clk`` is measured from its pad to the registers at the slow corner "
                  "with derates. The insertion check times each level with sign-off's slow-corner parasitics and "
                  "adds the partition's own latest register behind its clock pin. Flat timing links both levels' netlists "
                  "with sign-off's parasitics. The figures are listed below."))
    rows = [["insertion check, chip", f"{chip['registers'][0]:.3f} to {chip['insertion']:.3f}", f"{limit:.3f}",
             status(chip["insertion"] <= limit)],
            ["partition pin plus its tree", f"{chip['block'][1]:.3f} + {chip['block'][2]:.3f} = "
             f"{chip['block'][3]:.3f}", f"{limit:.3f}", status(chip["block"][3] <= limit)],
            ["insertion check, partition share", f"{partition['insertion']:.3f}", f"{partition['limit']:.3f}",
             status(partition["insertion"] <= partition["limit"])],
            ["flat timing, chip registers", f"{flat['top'][0]:.3f} to {flat['top'][1]:.3f}", f"{limit:.3f}",
             status(flat["top"][1] <= limit)],
            ["flat timing, partition registers", f"{flat['block'][0]:.3f} to {flat['block'][1]:.3f}",
             f"{limit:.3f}", status(flat["block"][1] <= limit)]]
    add(table(["Measurement", "Insertion (ns)", "Limit (ns)", "Status"], rows))
    add(paragraph(f"The latest register of the insertion check is ``{chip['registers'][2]}``, and that of flat "
                  f"timing ``{flat['top'][3]}``."))

    # Scan shift
    scan, shift = data["scan"], data["shift"]
    periods = sorted({entry["period"] for entry in shift.values()})
    add(heading("5. Scan shift"))
    add(paragraph(f"The shift mode's constraints clock ``clk`` at "
                  f"{' and '.join(f'{period:g} ns ({1000 / period:g} MHz)' for period in periods)}. The worst "
                  f"slacks over every path of that mode are listed below by corner."))
    rows = []
    for check in ("setup", "hold"):
        for corner in order:
            value, path = shift[corner][check]
            rows.append([check, corner, f"{value:+.3f}", status(value >= 0), path])
    add(table(["Check", "Corner", "Slack", "Status", "Worst path"], rows))
    lengths = ", ".join(str(scan["chains"][chain][0]) for chain in range(CHAINS))
    passed = scan["verdict"][0] == "PASS"
    add(paragraph(f"The scan shift simulation of the final netlists runs the testbench's clock of "
                  f"{scan['period']:g} ns ({1000 / scan['period']:g} MHz) through {CHAINS} chains of {lengths} "
                  f"flip-flops, and it {'passed' if passed else 'failed'}." +
                  (f" The converter's clock stayed low and the resets stayed released for all {scan['held']} "
                   f"cycles." if scan["held"] else "") + " The chains are listed below."))
    rows = [[str(chain), str(scan["chains"][chain][0]), str(scan["chains"][chain][1]), str(scan["bits"][chain][1]),
             scan["bits"][chain][0]] for chain in range(CHAINS)]
    add(table(["Chain", "Flip-flops", "Lockup latches", "Bits compared", "Result"], rows))

    # Power
    power, windows = data["power"], data["windows"]
    add(heading("6. Power at the typical corner"))
    add(paragraph("Power is computed at the typical corner (1.2 V, 25 C) with sign-off's typical parasitics "
                  "and the activity of the sustained-search workload, simulated on the final netlists. In the "
                  "idle window no search is queued and capture is off. Standard-cell power is the sum of the "
                  "sequential, combinational and clock groups. The macro column holds the memories and the "
                  "converter, whose share comes from its abstract view, so it and the total are estimates. The "
                  "figures are listed below in mW."))
    rows = []
    for window in ("idle", "capture", "search"):
        groups = power.get(window)
        if groups is None:
            rows.append([window] + ["not measured"] * 6)
            continue
        span = windows[window]
        rows.append([window, f"{span[0] / 1000:.1f} to {span[1] / 1000:.1f}",
                     f"{groups['cells']:.3f}", f"{groups['Sequential']:.3f}", f"{groups['Clock']:.3f}",
                     f"{groups['Macro']:.3f} *estimate*", f"{groups['Total']:.3f} *estimate*"])
    add(table(["Window", "Span (us)", "Standard cells", "Sequential", "Clock", "Macros", "Total"], rows))
    ratio = 100 * power["idle"]["cells"] / power["search"]["cells"]
    add(paragraph(f"Idle standard-cell power is {ratio:.2f}% of sustained search, so the specification's "
                  f"limit of 15% is {status(ratio <= 15)}." +
                  ("" if power.get("capture") else " Capture power was not measured.")))

    # IR drop
    add(heading("7. Static IR drop"))
    add(paragraph("Static IR drop is held to 3% per core rail, of which 2% is the chip's share and 1% the "
                  "partition's. Sign-off's drop on each rail of the chip is listed below. The converter's own "
                  "rails carry only the current of its abstract view, so their figures are estimates."))
    rows = []
    for rail in sorted(data["ir"], key=lambda name: (name.startswith("pad_"), name)):
        entry = data["ir"][rail]
        mark = " *estimate*" if rail.startswith("pad_adc") else ""
        rows.append([rail, f"{entry['percent']:.3f}{mark}", f"{entry['millivolt']:.2f}", f"{entry['limit']:g}",
                     status(entry["percent"] <= entry["limit"]), entry["where"]])
    add(table(["Rail", "Drop (%)", "Drop (mV)", "Limit (%)", "Status", "Worst at"], rows))

    # Current density
    density = data["density"]
    add(heading("8. DC current density"))
    add(paragraph("The supply grid's DC current density is checked against the limits of the technology LEF "
                  "with sign-off's solved currents. The worst segment of each layer over every rail is listed "
                  "below, with its share of the layer's limit."))
    rows = []
    for layer, entry in sorted(density["layers"].items(), key=lambda item: -item[1]["share"]):
        rows.append([layer, f"{entry['density']:.4f}", entry["unit"], f"{entry['limit']:g}",
                     f"{entry['share']:.1f}", status(entry["share"] <= 100), entry["net"], entry["where"]])
    add(table(["Layer", "Worst", "Unit", "Limit", "Share (%)", "Status", "Rail", "At (um)"], rows))
    reasons = [text for verdict, text in density["verdicts"] if verdict == "FAIL"]
    if reasons:
        add(paragraph("The check did not pass. Segments that carry current but match no shape of their net are "
                      "not judged, and the check reported them as listed below."))
        add("\n".join(f"- {reason}" for reason in reasons) + "\n")
    else:
        add(paragraph("The check passed."))

    # Not covered
    add(heading("9. Estimates and open figures"))
    notes = ["The converter's data window, the converter rails' IR drop and the macro power rest on the "
             "converter abstract and are estimates.",
             "The test modes time the host pins on ``clk`` for the tester. Only their scan shift figures are "
             "given here.",
             "The partition's own IR drop, within its 1% share, is judged in its own sign-off run."]
    if not power.get("capture"):
        notes.append("Capture power was not measured.")
    add("\n".join(f"- {note}" for note in notes) + "\n")
    return "\n".join(parts)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def stop(summary, text):
    for failure in summary.failures:
        print(f"FAIL instrument_summary: {failure}")
    print(f"FAIL instrument_summary: {text}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Timing and power summary of a sign-off run of the chip")
    parser.add_argument("--run", required=True, type=Path, help="sign-off output folder of the chip")
    parser.add_argument("--own", required=True, type=Path, help="output folder of the project's own checks")
    parser.add_argument("--own-log", required=True, type=Path, help="printed output of the project's own checks")
    parser.add_argument("--out", required=True, type=Path, help="summary to write (.rst)")
    parser.add_argument("--work", type=Path, help="folder for the timing sessions (default: beside --out)")
    parser.add_argument("--netlist", type=Path, help="final netlist (default: the run's layout/final.v)")
    parser.add_argument("--run-name", help="name of the run in the run table")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()
    arguments.run = arguments.run.resolve()
    arguments.own = arguments.own.resolve()
    arguments.netlist = (arguments.netlist or arguments.run / "layout" / "final.v").resolve()
    work = (arguments.work or arguments.out.parent / "instrument_timing").resolve()

    # A stale summary must never stand for this run
    if arguments.out.exists():
        arguments.out.unlink()

    summary = Summary()
    data = {}

    # Reports of the run and of the own checks
    report = read_report(summary, arguments.run)
    corners = timing_corners(summary, arguments.run)
    tables = {corner: read_sta_table(summary, arguments.run / "timing" / "func" / folder / "sta.tsv")
              for corner, folder in corners.items()}
    if report:
        data["shift"] = read_shift(summary, arguments.run, report, corners)
        data["ir"] = read_ir(summary, report)

    power = {}
    for window in ("idle", "search", "capture"):
        power[window] = read_power(summary, arguments.own / "idle_power" / f"{window}.power", window != "capture")
    data["power"] = power
    measured = [window for window, groups in power.items() if groups is not None or window != "capture"]
    read_power_session(summary, arguments.own, measured)
    data["flat"] = read_flat_insertion(summary, arguments.own, arguments.run)

    if arguments.own_log.is_file():
        lines = arguments.own_log.read_text().splitlines()
        path = run_database(report) if report else None
        if path is None:
            summary.fail("the sign-off run's inputs name no single final database of the chip")
        run_odb = ROOT / path if path else None
        data["insertion"] = read_insertion(summary, lines, run_odb)
        data["density"] = read_current_density(summary, lines, arguments.run)
        data["scan"] = read_scan(summary, lines)
        data["windows"] = read_power_windows(summary, lines, arguments.run, measured)
    else:
        summary.fail(f"missing own checks' output {arguments.own_log}")

    if summary.failures:
        return stop(summary, "timing sessions not started and no summary written")

    # Timing sessions, one corner each
    check_inputs(summary, report, corners)
    for name in [f"parasitics/{folder}.spef" for folder in corners.values()]:
        if not (arguments.run / name).is_file():
            summary.fail(f"the run folder has no {name}")
    if not arguments.netlist.is_file():
        summary.fail(f"missing final netlist {arguments.netlist}")
    if summary.failures:
        return stop(summary, "timing sessions not started and no summary written")

    work.mkdir(parents=True, exist_ok=True)
    data["corners"], data["paths"], data["compared"] = corners, {}, {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(corners)) as pool:
        results = list(pool.map(lambda item: run_session(arguments, arguments.run, item[0], item[1], work),
                                corners.items()))
    for corner, returncode, log, result in results:
        paths = read_session(summary, corner, returncode, log, result)
        if paths is None:
            continue
        data["paths"][corner] = paths
        data["compared"][corner] = compare(summary, corner, paths, tables[corner])
        for (group, side, pin), found in paths.items():
            if found is None and not (group == "gps_strobe" and side == "min"):
                summary.fail(f"no {'setup' if side == 'max' else 'hold'} path is timed at {pin} "
                             f"at the {corner} corner")
        if not paths.get(("gps_strobe", "max", "gps_strobe")):
            summary.fail(f"gps_strobe has no bounded path at the {corner} corner")

    if summary.failures:
        return stop(summary, "no summary written")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(write_document(arguments, report, data))
    print(f"PASS instrument_summary: {relative(arguments.out)} from {relative(arguments.run)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
