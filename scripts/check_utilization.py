# ----------------------------------------------------------------------------
# check_utilization.py  Placed core utilization against the frozen figure
# ----------------------------------------------------------------------------

# Run inside OpenROAD's Python:
#   openroad -python -exit scripts/check_utilization.py DATABASE [TARGET_PCT TOLERANCE_PCT]
# DATABASE is an .odb, or a .def read with the platform's LEFs.

import os
import sys

import odb

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")

# The specification fixes 52% at RTL freeze. Repair buffers, resizing and the
# clock tree add 15 to 20% of cell area on this kit between placement and the
# final database, about two points at this size, so 2.5 points either way is
# allowed. Beyond that the core no longer has its frozen size.
TARGET_PCT    = 52.0
TOLERANCE_PCT = 2.5

NO_LOGIC = ("sg13g2_fill", "sg13g2_decap")


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def fail(text):
    print(f"FAIL check_utilization: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 4):
        fail("usage: check_utilization.py DATABASE [TARGET_PCT TOLERANCE_PCT]")
    target, tolerance = TARGET_PCT, TOLERANCE_PCT
    if len(sys.argv) == 4:
        target, tolerance = float(sys.argv[2]), float(sys.argv[3])

    db = odb.dbDatabase.create()
    try:
        if sys.argv[1].endswith(".def"):
            odb.read_lef(db, os.path.join(PLATFORM_LEF, "sg13g2_tech.lef"))
            odb.read_lef(db, os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef"))
            odb.read_def(db.getTech(), sys.argv[1])
        else:
            odb.read_db(db, sys.argv[1])
    except Exception as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{sys.argv[1]} holds no design")
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_um2 = core.dx() * core.dy() / dbu ** 2
    if core_um2 <= 0:
        fail("the core has no area")

    # Cells, memories, partition and converter over the core
    areas = {"cells": 0.0, "macros": 0.0}
    counts = {"cells": 0, "macros": 0, "unplaced": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isPad() or master.getName().startswith(NO_LOGIC):
            continue
        if not inst.isPlaced():
            counts["unplaced"] += 1
            continue
        if not overlaps(inst.getBBox(), core):
            continue
        kind = "macros" if master.isBlock() else "cells"
        areas[kind] += master.getWidth() * master.getHeight() / dbu ** 2
        counts[kind] += 1
    if counts["unplaced"]:
        fail(f"{counts['unplaced']} instances are not placed")
    if counts["cells"] == 0:
        fail("no placed standard cell in the core")

    used = areas["cells"] + areas["macros"]
    value = 100.0 * used / core_um2
    print(f"core        {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um, {core_um2:.0f} um2")
    print(f"cells       {counts['cells']:7d}  {areas['cells']:12.0f} um2")
    print(f"macros      {counts['macros']:7d}  {areas['macros']:12.0f} um2")
    print(f"utilization {value:.2f}% (target {target:g}% +/- {tolerance:g} points)")
    if abs(value - target) > tolerance:
        fail(f"utilization {value:.2f}% is {value - target:+.2f} points from {target:g}%")
    print(f"PASS check_utilization: {value:.2f}% within {tolerance:g} points of {target:g}%")


main()
