#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_start.py  Build record and layer digests for metal-only ECOs
# ----------------------------------------------------------------------------

# scripts/eco_start.py record --threads N --seed S --out FILE [--partition GDS --chip GDS]
# scripts/eco_start.py compare --record FILE (--against FILE | --threads N --seed S [--checkout DIR])

import argparse
import concurrent.futures
import hashlib
import json
import multiprocessing
import os
import platform
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures.process import BrokenProcessPool
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/eco_start.py"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LAYER_MAP = KIT / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
LAYER_PROPERTIES = KIT / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"

LEVELS = {
    "partition": "build/matched_filter/results/ihp-sg13g2/matched_filter/base/6_final.gds",
    "chip":      "build/pilot_scanner/results/ihp-sg13g2/pilot_scanner/base/6_final_sealed.gds",
}

# Folders directly under the build folder, for naming files of another build
BUILD_FOLDERS = ("matched_filter", "pilot_scanner", "so", "own_checks", "handoff", "signoff_run", "ci")

# Metal and via layers by GDS number, as in the kit's layer map. Every
# datatype of these may change in a metal-only ECO; all others are base layers.
METAL_LAYERS = {
    8:   "Metal1",
    19:  "Via1",
    10:  "Metal2",
    29:  "Via2",
    30:  "Metal3",
    49:  "Via3",
    50:  "Metal4",
    66:  "Via4",
    67:  "Metal5",
    125: "TopVia1",
    126: "TopMetal1",
    133: "TopVia2",
    134: "TopMetal2",
}

# Parts of the flow and the kit whose content is recorded when they are no git checkout
FLOW_PARTS = ("Makefile", "scripts", "util", "platforms/ihp-sg13g2")
KIT_PARTS  = ("libs.ref", "libs.tech")

METHOD = "sha256 of the sorted merged polygons of the flat top cell, then of its sorted texts"
MAX_JOBS = 4


class RecordError(Exception):
    pass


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
# Layer map
# ----------------------------------------------------------------------------

def check_layer_map(path):
    """Problems found between METAL_LAYERS and the kit's layer map."""
    if not Path(path).is_file():
        return [f"no layer map at {path}"]
    numbers = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and re.fullmatch(r"(Top)?(Metal|Via)\d", fields[0]) and fields[2].isdigit():
            numbers.setdefault(fields[0], set()).add(int(fields[2]))
    problems = []
    named = {name: number for number, name in METAL_LAYERS.items()}
    for name, found in sorted(numbers.items()):
        if name not in named:
            problems.append(f"the layer map names {name} on layer {sorted(found)}, which the metal list lacks")
        elif found != {named[name]}:
            problems.append(f"the layer map puts {name} on layer {sorted(found)}, the metal list on {named[name]}")
    problems += [f"the layer map has no {name}" for name in named if name not in numbers]
    return problems


def layer_names():
    """Names of the kit's layer properties by (layer, datatype), for reading only."""
    names = {}
    if LAYER_PROPERTIES.is_file():
        text = LAYER_PROPERTIES.read_text()
        for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name.strip()
    return names


def is_metal(layer):
    return layer[0] in METAL_LAYERS


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

def first_line(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300, stdin=subprocess.DEVNULL)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RecordError(f"{' '.join(command)}: {error}")
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0 or not lines:
        raise RecordError(f"{' '.join(command)} exited {result.returncode} with {lines[:1] or 'no output'}")
    return lines[0]


def git_commit(folder):
    """(commit, changed paths) of a git checkout, or None."""
    try:
        inside = subprocess.run(["git", "-C", str(folder), "rev-parse", "--show-toplevel"],
                                capture_output=True, text=True, timeout=60)
    except OSError:
        return None
    if inside.returncode != 0 or Path(inside.stdout.strip()).resolve() != Path(folder).resolve():
        return None
    commit = first_line(["git", "-C", str(folder), "rev-parse", "HEAD"])
    status = subprocess.run(["git", "-C", str(folder), "status", "--porcelain"],
                            capture_output=True, text=True, timeout=300)
    if status.returncode != 0:
        raise RecordError(f"git status in {folder} exited {status.returncode}")
    return commit, len(status.stdout.splitlines())


def tree_digest(base, parts):
    """Files and content digest of parts of an installed tree, caches left out."""
    digest = hashlib.sha256()
    files = 0
    for part in parts:
        top = base / part
        if not top.exists():
            raise RecordError(f"{top} is missing")
        entries = [top] if top.is_file() else []
        for folder, folders, names in os.walk(top):
            folders[:] = sorted(name for name in folders if name != "__pycache__")
            entries += [Path(folder, name) for name in sorted(names) if not name.endswith(".pyc")]
            entries += [Path(folder, name) for name in folders if Path(folder, name).is_symlink()]
        for entry in entries:
            digest.update(str(entry.relative_to(base)).encode() + b"\0")
            if entry.is_symlink() and entry.is_dir():
                digest.update(b"link " + os.readlink(entry).encode())
            elif entry.is_file():
                digest.update(hashlib.sha256(entry.read_bytes()).digest())
            files += 1
    return f"{files} files of {', '.join(parts)}, sha256 {digest.hexdigest()[:32]}"


def installed_version(base, parts):
    checkout = git_commit(base)
    if checkout is not None:
        commit, changed = checkout
        return f"git {commit}" + (f" with {changed} changed paths" if changed else "")
    return "not a git checkout, " + tree_digest(base, parts)


def kit_version():
    version = installed_version(KIT, KIT_PARTS)
    changelog = KIT / "CHANGELOG.md"
    if changelog.is_file():
        heading = next((line[3:].strip() for line in changelog.read_text().splitlines() if line.startswith("## ")), "")
        if heading:
            version = f"changelog {heading}, {version}"
    return version


def tool_command(variable, default):
    return shlex.split(os.environ.get(variable) or default)


def tool_versions():
    """Versions of the tools that build the layout, in record order."""
    return {
        "openroad":       first_line(tool_command("OPENROAD_EXE", "openroad") + ["-version"]),
        "yosys":          first_line(tool_command("YOSYS_EXE", "yosys") + ["-V"]),
        "klayout":        first_line(tool_command("KLAYOUT_CMD", "klayout") + ["-v"]),
        "klayout-python": db.__version__,
        "python":         platform.python_version(),
        "flow":           installed_version(FLOW, FLOW_PARTS),
        "kit":            kit_version(),
        "signoff":        first_line(["signoff", "--version"]),
    }


# ----------------------------------------------------------------------------
# Layer digests
# ----------------------------------------------------------------------------

# The layout is read once and the workers are forked from it, one layer at a time.
worker_top = None


def layer_digest(index):
    iterator = worker_top.begin_shapes_rec(index)
    shapes = db.Region(iterator)
    merged = shapes.merged()
    text = merged.to_s(1 << 62)
    polygons = text[1:-1].split(");(") if text else []
    if len(polygons) != merged.count():
        raise RecordError(f"{len(polygons)} polygons listed of {merged.count()} merged")
    polygons.sort()
    texts = sorted(label.to_s() for label in db.Texts(worker_top.begin_shapes_rec(index)).each())
    digest = hashlib.sha256("\n".join(polygons).encode())
    digest.update(b"\n\0texts\n" + "\n".join(texts).encode())
    return index, shapes.count(), len(texts), digest.hexdigest()[:32]


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def digest_level(path, jobs, cache):
    """{top, dbu, layers: {(layer, datatype): (shapes, texts, digest)}} of one GDS."""
    global worker_top
    if not Path(path).is_file():
        raise RecordError(f"no GDS at {repository_path(path)}")
    key = None
    if cache is not None:
        key = hashlib.sha256(f"{file_digest(path)} {METHOD} {db.__version__}".encode()).hexdigest()
        stored = Path(cache) / f"{key}.json"
        if stored.is_file():
            level = json.loads(stored.read_text())
            level["layers"] = {tuple(map(int, name.split("/"))): tuple(value)
                               for name, value in level["layers"].items()}
            print(f"  {repository_path(path)}: digests of identical content taken from {repository_path(stored)}")
            return level
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise RecordError(f"cannot read {repository_path(path)}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RecordError(f"{repository_path(path)} has {len(tops)} top cells "
                          f"({', '.join(cell.name for cell in tops)}), not one")
    worker_top = tops[0]
    indexes = sorted(layout.layer_indexes(), key=lambda index: -db.Region(worker_top.begin_shapes_rec(index)).count())
    layers = {}
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs, mp_context=context) as pool:
        for index, shapes, texts, digest in pool.map(layer_digest, indexes):
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = (shapes, texts, digest)
    level = {"top": worker_top.name, "dbu": layout.dbu, "layers": layers}
    if key is not None:
        Path(cache).mkdir(parents=True, exist_ok=True)
        saved = dict(level, layers={f"{layer}/{datatype}": value for (layer, datatype), value in layers.items()})
        (Path(cache) / f"{key}.json").write_text(json.dumps(saved))
    return level


def digest_levels(arguments):
    levels = {}
    for name in LEVELS:
        path = getattr(arguments, name)
        start = time.monotonic()
        levels[name] = digest_level(path, arguments.jobs, arguments.cache)
        levels[name]["path"] = repository_path(path)
        print(f"{name}: {len(levels[name]['layers'])} layers of {repository_path(path)} "
              f"in {time.monotonic() - start:.1f} s", flush=True)
    return levels


# ----------------------------------------------------------------------------
# Record file
# ----------------------------------------------------------------------------

def command_line(arguments):
    words = [SCRIPT, arguments.mode]
    for option in ("record", "against", "checkout", "threads", "seed", "commit", "partition", "chip", "cache", "out"):
        value = getattr(arguments, option, None)
        if value is not None and not (option == "checkout" and Path(value).resolve() == ROOT):
            text = repository_path(value) if option in ("record", "against", "checkout", "partition", "chip",
                                                        "cache", "out") else str(value)
            words += [f"--{option}", text]
    return " ".join(words)


def write_record(path, arguments, build, levels):
    names = layer_names()
    lines = [
        "# " + "-" * 76,
        f"# {Path(path).name}  Build record and layer digests for metal-only ECOs",
        "# " + "-" * 76,
        f"# Generated by {SCRIPT}; edit the generator, not this file. Command:",
        f"#   {command_line(arguments)}",
        "",
        f"{'commit':15} {build['commit']}",
        f"{'local-changes':15} {build['local-changes']}",
        f"{'threads':15} {build['threads']}",
        f"{'seed':15} {build['seed']}",
        f"{'method':15} {METHOD}",
        "",
    ]
    lines += [f"tool {name:15} {value}" for name, value in build["tools"].items()]
    for level_name, level in levels.items():
        lines += ["", f"level {level_name:10} {level['path']}", f"top   {level['top']:10} dbu {level['dbu']:g}",
                  f"#     {'layer':8} {'name':20} {'shapes':>10} {'texts':>8}  digest"]
        for layer in sorted(level["layers"]):
            shapes, texts, digest = level["layers"][layer]
            name = names.get(layer) or METAL_LAYERS.get(layer[0], "-")
            number = f"{layer[0]}/{layer[1]}"
            lines.append(f"layer {number:8} {name:20} {shapes:>10} {texts:>8}  {digest}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def read_record(path):
    if not Path(path).is_file():
        raise RecordError(f"no record at {repository_path(path)}")
    record = {"tools": {}, "levels": {}}
    level = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if fields[0] in ("commit", "local-changes", "threads", "seed", "method"):
                record[fields[0]] = line.split(None, 1)[1].strip()
            elif fields[0] == "tool":
                record["tools"][fields[1]] = line.split(None, 2)[2].strip()
            elif fields[0] == "level":
                level = record["levels"].setdefault(fields[1], {"path": fields[2], "layers": {}})
            elif fields[0] == "top" and level is not None:
                level["top"], level["dbu"] = fields[1], float(fields[3])
            elif fields[0] == "layer" and level is not None and len(fields) == 6:
                layer = tuple(int(value) for value in fields[1].split("/"))
                level["layers"][layer] = (int(fields[3]), int(fields[4]), fields[5])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise RecordError(f"{repository_path(path)} line {number} is not understood: {line.strip()}")
    missing = [key for key in ("commit", "threads", "seed", "method") if key not in record]
    if missing or not record["tools"]:
        raise RecordError(f"{repository_path(path)} has no {', '.join(missing or ['tool'])} line")
    return record


def this_build(arguments):
    checkout = git_commit(arguments.checkout)
    if checkout is None:
        raise RecordError(f"{repository_path(arguments.checkout)} is not the top of a git checkout, "
                          f"so the commit is unknown")
    commit, changed = checkout
    changes = f"{changed} paths" if changed else "none"

    # A build whose checkout is gone is named by its commit
    if arguments.commit:
        commit = first_line(["git", "-C", str(ROOT), "rev-parse", "--verify", f"{arguments.commit}^{{commit}}"])
        changes = "not known, built elsewhere"
    return {"commit": commit, "local-changes": changes,
            "threads": str(arguments.threads), "seed": str(arguments.seed), "tools": tool_versions()}


# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

def compare(record, rebuild):
    """FAIL lines, and lines that report without failing."""
    failures, notes = [], []
    names = layer_names()
    if record["method"] != rebuild["method"]:
        failures.append(f"the digests were made another way: record '{record['method']}', "
                        f"rebuild '{rebuild['method']}'")
    for key in ("commit", "threads", "seed"):
        if record[key] != rebuild[key]:
            failures.append(f"{key} {rebuild[key]} of the rebuild is not the record's {record[key]}")
    for name in sorted(set(record["tools"]) | set(rebuild["tools"])):
        ours, theirs = record["tools"].get(name, "none"), rebuild["tools"].get(name, "none")
        if ours != theirs:
            failures.append(f"tool {name} of the rebuild is '{theirs}', the record's '{ours}'")
    if rebuild.get("local-changes", "none") not in ("none", "not known, built elsewhere"):
        notes.append(f"WARN the rebuild's checkout had local changes ({rebuild['local-changes']})")

    for level_name in LEVELS:
        ours, theirs = record["levels"].get(level_name), rebuild["levels"].get(level_name)
        if ours is None or theirs is None:
            failures.append(f"level {level_name} is missing from the {'record' if ours is None else 'rebuild'}")
            continue
        counts = {"base": [0, 0], "metal": [0, 0]}
        for layer in sorted(set(ours["layers"]) | set(theirs["layers"])):
            kind = "metal" if is_metal(layer) else "base"
            before = ours["layers"].get(layer, (0, 0, "absent"))
            after = theirs["layers"].get(layer, (0, 0, "absent"))
            if before == after:
                counts[kind][0] += 1
                continue
            counts[kind][1] += 1
            name = names.get(layer) or METAL_LAYERS.get(layer[0], "unnamed")
            text = (f"{level_name} layer {layer[0]}/{layer[1]} ({name}): "
                    f"shapes {before[0]} -> {after[0]}, texts {before[1]} -> {after[1]}, "
                    f"digest {before[2][:16]} -> {after[2][:16]}")
            if kind == "base":
                failures.append(f"base {text}")
            else:
                notes.append(f"DIFF metal {text}")
        notes.append(f"{level_name}: {counts['base'][0]} base layers match, {counts['base'][1]} differ; "
                     f"{counts['metal'][0]} metal layers match, {counts['metal'][1]} differ")
    return failures, notes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Build record of a release and its check before a metal-only ECO")
    modes = parser.add_subparsers(dest="mode", required=True)
    record = modes.add_parser("record", help="write the record of a build")
    check = modes.add_parser("compare", help="hold a rebuild to a committed record")
    check.add_argument("--record", required=True, help="the committed record")
    check.add_argument("--against", help="the rebuild's own record, instead of its GDS files")
    for mode, required in ((record, True), (check, False)):
        mode.add_argument("--threads", type=int, required=required, help="NUM_CORES of the build")
        mode.add_argument("--seed", type=int, required=required, help="OR_SEED of the build")
        mode.add_argument("--checkout", type=Path, default=ROOT, help="the checkout that was built")
        for name, path in LEVELS.items():
            mode.add_argument(f"--{name}", help=f"the {name}'s GDS (default: {path} in the checkout)")
        mode.add_argument("--commit", help="the commit that was built, when its checkout is gone")
        mode.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"worker processes, at most {MAX_JOBS}")
        mode.add_argument("--cache", help="folder of digests kept by the content of each GDS")
        mode.add_argument("--layer-map", default=str(LAYER_MAP), help="the kit's layer map, against the metal list")
    record.add_argument("--out", required=True, help="the record to write")
    arguments = parser.parse_args()
    arguments.jobs = max(1, min(arguments.jobs, MAX_JOBS))
    for name, path in LEVELS.items():
        if getattr(arguments, name) is None:
            setattr(arguments, name, str(arguments.checkout / path))

    try:
        problems = check_layer_map(arguments.layer_map)
        if problems:
            raise RecordError("; ".join(problems))
        if arguments.mode == "record":
            build = this_build(arguments)
            levels = digest_levels(arguments)
            write_record(arguments.out, arguments, build, levels)
            print(f"record written to {repository_path(arguments.out)}")
            print("ECO START RECORD PASS")
            return 0

        committed = read_record(arguments.record)
        if arguments.against:
            rebuild = read_record(arguments.against)
        else:
            if arguments.threads is None or arguments.seed is None:
                raise RecordError("a rebuild given by its GDS files needs --threads and --seed")
            rebuild = this_build(arguments)
            rebuild["method"] = METHOD
            rebuild["levels"] = digest_levels(arguments)
    except (RecordError, RuntimeError, OSError, BrokenProcessPool) as error:
        print(f"FAIL eco_start: {error}")
        print(f"ECO START {arguments.mode.upper()} FAIL")
        return 1

    failures, notes = compare(committed, rebuild)
    for line in notes:
        print(line)
    for line in failures:
        print(f"FAIL eco_start: {line}")
    print(f"ECO START {'FAIL' if failures else 'PASS'}: rebuild of {committed['commit'][:12]} "
          f"at {committed['threads']} threads against {repository_path(arguments.record)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
