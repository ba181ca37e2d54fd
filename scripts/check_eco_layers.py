#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_eco_layers.py  Sealed GDS of a metal-only ECO against its base
# ----------------------------------------------------------------------------

# scripts/check_eco_layers.py --chip GDS --base-chip GDS --partition GDS --base-partition GDS
# The chip may differ on metal and via layers only, the partition on none.

import argparse
import os
import sys
import time
from concurrent.futures.process import BrokenProcessPool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_start
from eco_start import METAL_LAYERS, RecordError

# Level, whether its metal may change
LEVELS = (("chip", True), ("partition", False))


def shown(path):
    """A path from the working folder when it lies below it, else in full."""
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def digest(path, arguments):
    start = time.monotonic()
    level = eco_start.digest_level(path, arguments.jobs, arguments.cache)
    print(f"  {shown(path)}: {len(level['layers'])} layers in {time.monotonic() - start:.1f} s", flush=True)
    return level


def compare_level(name, metal_may_change, before, after, names):
    """FAIL lines and report lines of one level."""
    failures, lines = [], []
    if before["dbu"] != after["dbu"]:
        failures.append(f"{name}: database unit {after['dbu']} of the ECO, {before['dbu']} of the base")
    if before["top"] != after["top"]:
        failures.append(f"{name}: top cell {after['top']} of the ECO, {before['top']} of the base")

    counts = {"base": [0, 0], "metal": [0, 0]}
    for layer in sorted(set(before["layers"]) | set(after["layers"])):
        kind = "metal" if eco_start.is_metal(layer) else "base"
        old = before["layers"].get(layer, (0, 0, "absent"))
        new = after["layers"].get(layer, (0, 0, "absent"))
        if tuple(old) == tuple(new):
            counts[kind][0] += 1
            continue
        counts[kind][1] += 1
        label = names.get(layer) or METAL_LAYERS.get(layer[0], "unnamed")
        text = (f"{name} layer {layer[0]}/{layer[1]} ({label}): shapes {old[0]} -> {new[0]}, "
                f"texts {old[1]} -> {new[1]}")
        if kind == "metal" and metal_may_change:
            lines.append(f"DIFF metal {text}")
        else:
            failures.append(f"{kind} {text}")
    lines.append(f"{name}: {counts['base'][0]} base layers match, {counts['base'][1]} differ; "
                 f"{counts['metal'][0]} metal layers match, {counts['metal'][1]} differ")
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description="Compare a metal-only ECO's GDS with its base layer by layer")
    parser.add_argument("--chip", required=True, help="the ECO's sealed chip GDS")
    parser.add_argument("--base-chip", required=True, help="the base release's sealed chip GDS")
    parser.add_argument("--partition", required=True, help="the ECO's partition GDS")
    parser.add_argument("--base-partition", required=True, help="the base release's partition GDS")
    parser.add_argument("--jobs", type=int, default=eco_start.MAX_JOBS,
                        help=f"worker processes, at most {eco_start.MAX_JOBS}")
    parser.add_argument("--cache", help="folder of digests kept by the content of each GDS")
    parser.add_argument("--layer-map", default=str(eco_start.LAYER_MAP), help="the kit's layer map")
    arguments = parser.parse_args()
    arguments.jobs = max(1, min(arguments.jobs, eco_start.MAX_JOBS))

    failures, lines = [], []
    try:
        problems = eco_start.check_layer_map(arguments.layer_map)
        if problems:
            raise RecordError("; ".join(problems))
        names = eco_start.layer_names()
        for name, metal_may_change in LEVELS:
            after_path = getattr(arguments, name)
            before_path = getattr(arguments, f"base_{name}")
            print(f"{name}: {shown(after_path)} against {shown(before_path)}", flush=True)
            before = digest(before_path, arguments)
            after = digest(after_path, arguments)
            found, report = compare_level(name, metal_may_change, before, after, names)
            failures += found
            lines += report
    except (RecordError, RuntimeError, OSError, BrokenProcessPool) as error:
        print(f"FAIL check_eco_layers: {error}")
        print("CHECK ECO LAYERS FAIL")
        return 1

    for line in lines:
        print(line)
    for line in failures:
        print(f"FAIL check_eco_layers: {line}")
    print(f"CHECK ECO LAYERS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
