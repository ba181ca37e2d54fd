# ----------------------------------------------------------------------------
# check_antenna_strict.py  Strict reading of the kit's antenna deck
# ----------------------------------------------------------------------------

# python3 scripts/check_antenna_strict.py --gds SEALED.gds --top TOP --out DIR [--threads N]
#
# The kit's antenna.drc credits a gate with a diode when any diffusion is on
# its finished net, a driver included, and then judges it against Ant.e's
# ratio of 20,000. A net across a hardened block's edge reaches its gates on
# low metal and its driver only through higher metal, so those gates pass
# unprotected. The strict deck is a run-time copy with the edits of the sed
# command in signoff's notes on closing (section ihp-sg13g2):
#   - has_diode is always 0, so every gate is judged against Ant.b and Ant.d
#   - each layer's ratio gets the diffusion as input "d" and counts 0 only
#     where more than 0.16 um2 of it is joined at that layer's etch
#   - script_dir names the kit's deck folder, where the rule values are read
# The cumulative ratio still adds the lower layers' metal once the driver is
# joined, so the reading is an upper bound, and a ratio up to 220 against
# Ant.b's 200 may stand.

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db  # noqa: F401, binds the marker shapes
import klayout.rdb as rdb

KIT_DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                 "rule_decks")

# Kit text, its strict replacement
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }"),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", f"script_dir = '{KIT_DECKS}'"),
]

# Cumulative layers of each rule, and the ratio that may stand
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
ALLOWED = {"Ant.b": 220.0, "Ant.d": 20.0}

RULES = (["Ant.a", "Ant.c"] + [f"Ant.{kind}_{layer}" for layer in METALS for kind in "be"]
         + [f"Ant.{kind}_{layer}" for layer in VIAS for kind in "df"] + ["Ant.g", "Ant.h", "Ant.i"])

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL check_antenna_strict: {text}", flush=True)


def stop(text):
    fail(text)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Strict deck and its run
# ----------------------------------------------------------------------------

def make_deck(out):
    kit_deck = KIT_DECKS / "antenna.drc"
    if not kit_deck.is_file():
        stop(f"no kit deck at {kit_deck}")
    text = kit_deck.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            stop(f"{kit_deck} holds '{old}' {text.count(old)} times, not once, so the strict copy cannot be made")
        text = text.replace(old, new)
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def run_deck(deck, gds, top, report, log, threads, minutes):
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    report.unlink(missing_ok=True)
    start = time.monotonic()
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=minutes * 60)
        except FileNotFoundError:
            stop("no klayout on the path")
        except subprocess.TimeoutExpired:
            stop(f"klayout did not finish within {minutes} min; see {log}")
    seconds = time.monotonic() - start
    if done.returncode != 0:
        stop(f"klayout ended with {done.returncode}; see {log}")
    if not report.is_file():
        stop(f"klayout wrote no report {report}; see {log}")
    return seconds


# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

def top_boxes(database, cell, box, top):
    if cell.name() == top:
        return [box]
    references = list(cell.each_reference())
    if not references:
        raise ValueError(f"marker in cell {cell.name()}, which the report does not place")
    return [found for reference in references
            for found in top_boxes(database, database.cell_by_id(reference.parent_cell_id),
                                   box.transformed(reference.trans), top)]


# Cumulative ratio of a marker of Ant.b or Ant.d, from its layers' ratios
def cumulative(rule, ratios):
    kind, _, layer = rule.partition("_")
    names, layers = (METAL_RATIOS, METALS) if kind == "Ant.b" else (VIA_RATIOS, VIAS)
    wanted = names[:layers.index(layer) + 1]
    missing = [name for name in wanted if name not in ratios]
    if missing:
        raise ValueError(f"no {' '.join(missing)} on the marker")
    return sum(ratios[name] for name in wanted)


def read_report(report, top):
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        stop(f"cannot read {report}: {error}")
    if database.top_cell_name != top:
        stop(f"{report} reports on {database.top_cell_name}, not {top}")
    categories = {category.name().strip("'\""): category for category in database.each_category()}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        stop(f"{report} has no category {' '.join(missing)}, so the deck did not finish")

    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().strip("'\"")
        ratios = {}
        shapes = []
        for value in item.each_value():
            if value.tag_id and value.is_float():
                ratios[database.tag_name(value.tag_id)] = value.float()
            elif value.is_polygon():
                shapes.append(value.polygon().bbox())
            elif value.is_box():
                shapes.append(value.box())
        try:
            if len(shapes) != 1:
                raise ValueError(f"{len(shapes)} shapes on one marker")
            boxes = top_boxes(database, database.cell_by_id(item.cell_id()), shapes[0], top)
            kind = rule.partition("_")[0]
            ratio = cumulative(rule, ratios) if kind in ALLOWED and rule in RULES else None
        except ValueError as error:
            fail(f"unparsed marker of {rule}: {error}")
            continue
        for box in boxes:
            markers.append((rule, box.center(), ratio, ratios))
    return markers


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Strict antenna reading of a sealed GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--minutes", type=int, default=180)
    arguments = parser.parse_args()

    gds = Path(arguments.gds).resolve()
    if not gds.is_file():
        stop(f"no GDS at {gds}")
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    deck = make_deck(out)
    report = out / "antenna_strict.lyrdb"
    print(f"strict deck {deck} on {gds} ({arguments.top}), {arguments.threads} thread(s)", flush=True)
    seconds = run_deck(deck, gds, arguments.top, report, out / "antenna_strict.log", arguments.threads,
                       arguments.minutes)
    markers = read_report(report, arguments.top)

    # Each marker with its ratios
    over = 0
    for rule, centre, ratio, ratios in sorted(markers, key=lambda marker: (RULES.index(marker[0])
                                                                           if marker[0] in RULES else -1,
                                                                           marker[1].x, marker[1].y)):
        kind = rule.partition("_")[0]
        layers = "  ".join(f"{name} {ratios[name]:.1f}" for name in METAL_RATIOS + VIA_RATIOS if ratios.get(name))
        if ratio is not None and ratio <= ALLOWED[kind]:
            verdict = f"stands ({ratio:.1f} within {ALLOWED[kind]:g})"
        else:
            verdict = "over" if ratio is not None else "marker"
            over += 1
        total = f"{ratio:7.1f}" if ratio is not None else "      -"
        print(f"{rule:16s} ({centre.x:9.2f}, {centre.y:9.2f})  ratio {total}  {verdict:28s} {layers}")
        if ratio is None:
            fail(f"{rule} at ({centre.x:.2f}, {centre.y:.2f})")
        elif ratio > ALLOWED[kind]:
            fail(f"{rule} at ({centre.x:.2f}, {centre.y:.2f}) ratio {ratio:.1f} over {ALLOWED[kind]:g}")

    print(f"{len(RULES)} rules, {len(markers)} markers, {over} over the allowed ratio, "
          f"deck {seconds / 60:.1f} min", flush=True)
    if failures:
        sys.exit(1)
    print(f"PASS check_antenna_strict: {len(markers)} markers, none over the allowed ratio")


try:
    main()
except Exception as error:
    stop(f"stopped by {type(error).__name__}: {error}")
