#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_gds.py  Bad case: TopMetal2 lines too close beside a wide line
# ----------------------------------------------------------------------------

# python3 make_gds.py OUT.gds
# Three pairs of TopMetal2 lines, 60 um long. The 10 um lines of pair
# "near" are 3.0 um apart, as the chip's two core rings were, which breaks
# the kit's recommended rule TM2.bR (5.0 um beside a line wider than 5.0 um
# over a run of more than 50.0 um). The 10 um lines of pair "apart" are
# 5.0 um apart and meet it, and so do the 4 um lines of pair "narrow",
# 3.0 um apart, since neither is wide. The check must fail on pair "near"
# alone.

import sys

import klayout.db as db

TOP_NAME = "recommended_bad"
TOPMETAL2 = (134, 0)

LENGTH = 60.0

# Lower edge of each pair, its lines' width and the gap between them, in um
PAIRS = {"near": (0.0, 10.0, 3.0), "apart": (100.0, 10.0, 5.0), "narrow": (200.0, 4.0, 3.0)}

if len(sys.argv) != 2:
    sys.exit("usage: make_gds.py OUT.gds")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(TOP_NAME)
layer = layout.layer(*TOPMETAL2)

for name, (y, width, gap) in PAIRS.items():
    top.shapes(layer).insert(db.DBox(0.0, y, LENGTH, y + width))
    top.shapes(layer).insert(db.DBox(0.0, y + width + gap, LENGTH, y + 2 * width + gap))
    print(f"pair {name}: two {width:g} x {LENGTH:g} um TopMetal2 lines {gap:g} um apart at y = {y:g} um")

layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
