#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lockstep.py  Current RTL against release 1.2 on every bench run
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import power_sim  # noqa: E402

ROOT     = pathlib.Path(__file__).resolve().parent.parent
RELEASE  = "7448a52"
WRAPPER  = ROOT / "tests/lockstep_pilot_scanner.sv"
PREFIXES = {"current": "current_", "reference": "reference_"}
RUN_TIMEOUT_S = 1800


def fail(text):
    print(f"FAIL lockstep: {text}")
    sys.exit(1)


def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# A checkout made by another user is read too: git otherwise refuses it
# where HOME holds no configuration.
def git(*words, binary=False):
    result = subprocess.run(["git", "-c", f"safe.directory={ROOT}", "-C", str(ROOT), *words],
                            capture_output=True, text=not binary)
    if result.returncode != 0:
        error = result.stderr if not binary else result.stderr.decode(errors="replace")
        fail(f"git {' '.join(words)}: {error.strip()[-300:]}")
    return result.stdout


# ----------------------------------------------------------------------------
# Sources of each copy
# ----------------------------------------------------------------------------

# The design description and the RTL files it lists, from a commit or from
# the working tree, copied into folder
def snapshot(commit, design_path, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    if commit:
        design = json.loads(git("show", f"{commit}:{design_path}"))
    else:
        design = json.loads((ROOT / design_path).read_text())
    for name in design["files"]:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if commit:
            target.write_bytes(git("show", f"{commit}:{name}", binary=True))
        elif (ROOT / name).exists():
            shutil.copyfile(ROOT / name, target)
        else:
            fail(f"{name}, listed in {design_path}, does not exist")
    return design


def apply_patch(patch, folder):
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(folder), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{shown(patch)} does not apply to the current RTL: {(result.stdout + result.stderr).strip()[-400:]}")


def defined_modules(text):
    return re.findall(r"^\s*module\s+(\w+)", text, re.M)


# Every module that the copy defines, apart from the shared ones, takes the
# prefix wherever its name stands as a word. A file that defines only
# shared modules (the converter's stub) is left out, since the converter
# model stands in for it.
def renamed_copy(design, folder, prefix, shared):
    texts = {name: (folder / name).read_text() for name in design["files"]}
    owned = set()
    kept = []
    for name, text in texts.items():
        modules = defined_modules(text)
        if modules and set(modules) <= shared:
            continue
        owned |= set(modules) - shared
        kept.append(name)
    if design["top"] not in owned:
        fail(f"no file of {folder} defines {design['top']}")
    pattern = re.compile(r"(?<![\w$])(" + "|".join(sorted(map(re.escape, owned), key=len, reverse=True)) + r")(?![\w$])")
    files = []
    for name in kept:
        target = folder / "renamed" / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(pattern.sub(lambda match: prefix + match.group(1), texts[name]))
        files.append(target)
    return files, sorted(owned)


# ----------------------------------------------------------------------------
# Runs of the design descriptions and of the sign-off configurations
# ----------------------------------------------------------------------------

def configuration(path):
    merged = {"extra_bench": [], "macro": []}
    pending = [path]
    while pending:
        current = pending.pop()
        data = tomllib.loads((ROOT / current).read_text())
        includes = data.get("include", [])
        pending += [includes] if isinstance(includes, str) else includes
        for key in merged:
            merged[key] += data.get(key, [])
    return merged


# The given description first, then every other one of the same top, since
# the bench allows twelve runs to a description
def descriptions(path):
    main = json.loads((ROOT / path).read_text())
    found = {path: main}
    for other in sorted((ROOT / "designs").glob("*.json")):
        name = str(other.relative_to(ROOT))
        if name not in found:
            data = json.loads(other.read_text())
            if data.get("top") == main["top"] and data.get("bench"):
                found[name] = data
    return found


# Sign-off configurations of those descriptions, the given one first
def configurations(path, designs):
    found = {path: configuration(path)}
    for other in sorted((ROOT / "signoff").glob("*.toml")):
        name = str(other.relative_to(ROOT))
        if name not in found and tomllib.loads(other.read_text()).get("design") in designs:
            found[name] = configuration(name)
    return found


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# Each description's bench and each [[extra_bench]]; a bench with the top
# and files of an earlier one adds its runs to that build
def benches(designs, configs):
    entries = [(name, design["bench"]) for name, design in designs.items()]
    entries += [(f"{name} [[extra_bench]]", extra) for name, config in configs.items() for extra in config["extra_bench"]]
    found, sources = {}, []
    for source, entry in entries:
        if not entry.get("plusargs"):
            fail(f"the bench of {source} lists no runs")
        key = (entry["top"], tuple(entry["files"]))
        bench = found.setdefault(key, {"top": entry["top"], "files": entry["files"], "plusargs": []})
        added = [plusargs for plusargs in entry["plusargs"] if plusargs not in bench["plusargs"]]
        bench["plusargs"] += added
        sources.append(f"{len(added)} from {source}")
    return list(found.values()), sources


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

def kit_models(folder):
    folder.mkdir(parents=True, exist_ok=True)
    try:
        return [power_sim.cell_models(folder), power_sim.LATCH_CELLS, power_sim.pad_models(folder)]
    except SystemExit:
        fail("the kit's cell and pad models could not be written")


def build(bench, index, models, memories, packages, converter, copies, folder, threads):
    obj = folder / f"obj_{index}"
    simulator = obj / "lockstep_sim"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "+define+FUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(obj), "-o", simulator.name]
    for library in [*models, *memories]:
        command += ["-v", str(library)]
    packages = list(dict.fromkeys([*packages, *(ROOT / name for name in bench["files"] if name.endswith("_pkg.sv"))]))
    rest = [ROOT / name for name in bench["files"] if not name.endswith("_pkg.sv")]
    sources = [*packages, *converter, *copies["current"], *copies["reference"], WRAPPER, *rest]
    command += [str(path) for path in sources]
    (folder / f"build_{index}.cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log = folder / f"build_{index}.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not simulator.exists():
        errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:10]))
        fail(f"verilator stopped with code {result.returncode} on bench {bench['top']}, see {shown(log)}")
    return simulator, time.time() - started


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

SUMMARY = re.compile(r"^LOCKSTEP compared (\d+) samples from (\S+) ns \(clk cycle (\d+)\) to (\S+) ns "
                     r"\(clk cycle (\d+)\), (\d+) differences$", re.M)
ASIDE   = re.compile(r"^LOCKSTEP set aside (\d+) IDENT bytes \(revision and check\) in (\d+) IDENT replies, "
                     r"(\d+) of them unequal$", re.M)
HELD    = re.compile(r"^LOCKSTEP host_tx_data set aside at (\d+) samples, (\d+) of them with the byte held after "
                     r"its packet$", re.M)
CLOCK   = re.compile(r"^LOCKSTEP u_dual_adc.clk set aside at (\d+) samples, in (\d+) high phases that rst_n met$", re.M)


def judge(code, text):
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    bench_lines = [line for line in lines if not line.startswith("LOCKSTEP")]
    faults = [line for line in bench_lines if line.startswith(("%Error", "ERROR", "BENCH FAIL"))]
    differences = [line for line in lines if line.startswith("LOCKSTEP DIFF")]
    summary = SUMMARY.search(text)
    aside = ASIDE.search(text)
    held = HELD.search(text)
    clock = CLOCK.search(text)
    reasons = []
    if differences:
        reasons.append(differences[0])
    if faults:
        reasons.append(faults[0])
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        reasons.append("the bench did not end in BENCH PASS")
    if code is not None and code != 0:
        reasons.append(f"the simulator stopped with code {code}")
    if not summary or not aside or not held or not clock:
        reasons.append("no lockstep summary")
    elif int(summary.group(1)) == 0:
        reasons.append("no pin was compared, since rst_n never fell")
    elif int(summary.group(6)) != len(differences):
        reasons.append("the summary's difference count disagrees with the lines")
    return reasons, summary, aside, held, clock


def run(simulator, plusargs, period_ns, log):
    command = [str(simulator), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}"]
    started = time.time()
    timed_out = False
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_TIMEOUT_S)
        code, text = result.returncode, result.stdout
    except subprocess.TimeoutExpired as expired:
        timed_out = True
        code, text = None, (expired.stdout or b"").decode(errors="replace")
    log.write_text(" ".join(command) + "\n" + text)
    reasons, summary, aside, held, clock = judge(code, text)
    if timed_out:
        reasons.insert(0, f"ran past {RUN_TIMEOUT_S} s")
    return reasons, summary, aside, held, clock, time.time() - started


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/pilot_scanner.json")
    parser.add_argument("--config", default="signoff/pilot_scanner.toml")
    parser.add_argument("--release", default=RELEASE, help="commit whose RTL is the reference")
    parser.add_argument("--current", default=None, help="commit whose RTL is the current copy (default: rtl/ as it is)")
    parser.add_argument("--patch", action="append", default=[], help="a patch applied to the current copy")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="build/own_checks/lockstep")
    args = parser.parse_args()

    folder = pathlib.Path(os.path.abspath(args.out))
    folder.mkdir(parents=True, exist_ok=True)
    patches = [pathlib.Path(os.path.abspath(path)) for path in args.patch]
    missing = [str(path) for path in [*patches, WRAPPER] if not path.exists()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # Runs and shared models
    designs = descriptions(args.design)
    design = designs[args.design]
    configs = configurations(args.config, designs)
    config = configs[args.config]
    converter = [ROOT / name for macro in config["macro"] for name in macro.get("model", [])]
    shared = {module for path in converter for module in defined_modules(path.read_text())}
    if not converter or "dual_adc" not in shared:
        fail(f"{args.config} gives no converter model")
    all_benches, sources = benches(designs, configs)
    period_ns = design["clocks"][0]["period_ns"]

    # Copies
    release = git("rev-parse", "--short", args.release).strip()
    current_text = f"commit {git('rev-parse', '--short', args.current).strip()}" if args.current else "rtl/ as it stands"
    copies, modules = {}, {}
    current_design = snapshot(args.current, args.design, folder / "current")
    for patch in patches:
        apply_patch(patch, folder / "current")
    reference_design = snapshot(release, args.design, folder / "reference")
    for role, copy_design in (("current", current_design), ("reference", reference_design)):
        copies[role], modules[role] = renamed_copy(copy_design, folder / role, PREFIXES[role], shared)
    print(f"current: {current_text}{''.join(f', patched by {shown(path)}' for path in patches)}, "
          f"{len(modules['current'])} modules")
    named = "release 1.2, " if release == git("rev-parse", "--short", RELEASE).strip() else ""
    print(f"reference: {named}commit {release}, {len(modules['reference'])} modules")
    print(f"shared: kit cells, pads and memories, converter model {', '.join(str(shown(path)) for path in converter)}")
    print(f"runs: {', '.join(sources)}")

    # Build each bench
    models = kit_models(folder / "models")
    memories = power_sim.memory_models(current_design)
    missing = [str(path) for path in memories if not path.exists()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    # The converter model reads the design bench's package
    packages = [ROOT / name for name in design["bench"]["files"] if name.endswith("_pkg.sv")]
    jobs = []
    for index, bench in enumerate(all_benches):
        simulator, seconds = build(bench, index, models, memories, packages, converter, copies, folder, args.threads)
        print(f"built {bench['top']} with both copies in {seconds:.0f} s")
        for plusargs in bench["plusargs"]:
            name = run_name(plusargs) if index == 0 else f"{bench['top']}.{run_name(plusargs)}"
            while name in [job[2] for job in jobs]:
                name += "+"
            jobs.append((simulator, plusargs, name))
    if not jobs:
        fail("no bench run to compare")

    # Runs, at most threads at a time
    logs = folder / "runs"
    logs.mkdir(exist_ok=True)
    for old in logs.glob("*.log"):
        old.unlink()
    started = time.time()
    failed = 0
    clock_samples = 0
    kept_phases = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = [pool.submit(run, simulator, plusargs, period_ns, logs / f"{name}.log")
                   for simulator, plusargs, name in jobs]
        for (simulator, plusargs, name), future in zip(jobs, futures):
            reasons, summary, aside, held, clock, seconds = future.result()
            if summary and aside and held and clock:
                figures = (f"{summary.group(1)} samples from clk cycle {summary.group(3)} to {summary.group(5)}, "
                           f"{summary.group(6)} differences, {aside.group(1)} IDENT bytes set aside in "
                           f"{aside.group(2)} replies ({aside.group(3)} unequal, {held.group(2)} samples of a "
                           f"held byte), converter clock set aside at {clock.group(1)} samples in "
                           f"{clock.group(2)} kept high phases")
                clock_samples += int(clock.group(1))
                kept_phases += int(clock.group(2))
            else:
                figures = "no lockstep summary"
            if reasons:
                failed += 1
                print(f"FAIL {name}: {'; '.join(reasons)}; {figures}, {seconds:.0f} s, see {shown(logs / (name + '.log'))}")
            else:
                print(f"PASS {name}: BENCH PASS, {figures}, {seconds:.0f} s")
    print(f"runs took {time.time() - started:.0f} s at {args.threads} threads")

    if failed:
        print(f"LOCKSTEP FAIL: {failed} of {len(jobs)} runs failed")
        sys.exit(1)
    print(f"LOCKSTEP PASS: {len(jobs)} runs, every output pin equal in every cycle, IDENT's revision and check bytes aside, "
          f"and the converter clock in {kept_phases} high phases that rst_n met ({clock_samples} samples)")


if __name__ == "__main__":
    main()
