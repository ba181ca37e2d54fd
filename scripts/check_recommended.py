# ----------------------------------------------------------------------------
# check_recommended.py  TopMetal2 space beside a wide line on a sealed GDS
# ----------------------------------------------------------------------------

# python3 scripts/check_recommended.py --gds SEALED.gds --top TOP [--out DIR]
#
# The kit's recommended rule TM2.bR (layout rules, section 5.25): the space
# of TopMetal2 lines is at least 5.0 um where one of them is wider than
# 5.0 um and the two run side by side for more than 50.0 um. Sign-off's DRC
# does not run it, and the kit's deck writes it as a separation of TopMetal2
# from its own wide part, which reports nothing on two separate lines that
# break it (tests/cases/recommended_bad). This check reads the rule itself:
#   - TopMetal2 is the drawing layer 134/0 outside the inductor layer 27/0,
#     merged, as in the kit's deck;
#   - its wide part is what stays after shrinking by 2.5 um and growing back;
#   - every space under 5.0 um whose two edges face each other over more
#     than 50.0 um is a marker when either edge lies on the wide part.
# It fails on any marker, on a GDS without the top cell, and on a GDS
# without TopMetal2.

import argparse
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR  = (27, 0)
WIDTH     = 5.0   # a line wider than this is wide
SPACE     = 5.0   # least space beside a wide line
RUN       = 50.0  # over a parallel run longer than this

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL check_recommended: {text}", flush=True)


def stop(text):
    fail(text)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="TM2.bR on a sealed GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", help="folder for the marker list")
    arguments = parser.parse_args()

    gds = Path(arguments.gds)
    if not gds.is_file():
        stop(f"no GDS at {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(arguments.top)
    if top is None:
        stop(f"{gds} has no cell {arguments.top}")

    def region(numbers):
        index = layout.find_layer(*numbers)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    def um(value):
        return int(round(value / layout.dbu))

    topmetal2 = (region(TOPMETAL2) - region(INDUCTOR)).merged()
    if topmetal2.is_empty():
        stop(f"{gds} has no TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]} in {arguments.top}")
    wide = topmetal2.sized(-um(WIDTH / 2)).sized(um(WIDTH / 2)) & topmetal2
    wide_edges = wide.edges()

    # Spaces under 5.0 um with more than 50.0 um of projection
    pairs = topmetal2.space_check(um(SPACE), False, db.Metrics.Projection, None, um(RUN) + 1, None)

    markers = []
    for pair in pairs.each():
        on_wide = [not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second)]
        if any(on_wide):
            box = pair.bbox()
            markers.append((box, pair.distance()))

    lines = []
    for box, distance in sorted(markers, key=lambda marker: (marker[0].left, marker[0].bottom)):
        centre = box.center()
        line = (f"TM2.bR ({centre.x * layout.dbu:9.2f}, {centre.y * layout.dbu:9.2f})  space "
                f"{distance * layout.dbu:.2f} um over {max(box.width(), box.height()) * layout.dbu:.2f} um")
        print(line)
        lines.append(line)
        fail(f"TM2.bR at ({centre.x * layout.dbu:.2f}, {centre.y * layout.dbu:.2f}), "
             f"space {distance * layout.dbu:.2f} um")
    if arguments.out:
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "tm2_br_markers.txt").write_text("".join(f"{line}\n" for line in lines))

    print(f"TopMetal2 {topmetal2.count()} shapes, {wide.count()} wide parts, {pairs.size()} spaces under "
          f"{SPACE:g} um over more than {RUN:g} um, {len(markers)} beside a wide part", flush=True)
    if failures:
        sys.exit(1)
    print(f"PASS check_recommended: TM2.bR, 0 markers ({wide.count()} wide TopMetal2 parts)")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    stop(f"stopped by {type(error).__name__}: {error}")
