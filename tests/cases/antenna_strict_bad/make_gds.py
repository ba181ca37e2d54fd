#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_gds.py  Bad case: long Metal1 to gates, driver on Metal2
# ----------------------------------------------------------------------------

# python3 make_gds.py OUT.gds
# Two gates, each on a long Metal1 wire. Each wire's driver diffusion joins it
# only through Metal2, as a net across a hardened block's edge is joined from
# above, and no diode is on Metal1. The kit's deck counts that driver as a
# diode and passes both; the strict reading judges Metal1 alone. The wire of
# gate "over" is far beyond the allowed ratio, and gate "near" lies between
# the limit of 200 and the allowed 220, so it must stand.

import sys

import klayout.db as db

TOP_NAME = "antenna_strict_bad"

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Via1": (19, 0)}

# Gate 0.13 x 1.00 um
GATE_LENGTH = 0.13
GATE_WIDTH  = 1.00
WIRE_WIDTH  = 0.30

# Row and Metal1 length of each gate's wire in um, for ratios of about 400 and 210
WIRES = {"over": (0.0, 173.0), "near": (20.0, 90.0)}

if len(sys.argv) != 2:
    sys.exit("usage: make_gds.py OUT.gds")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(TOP_NAME)
layer = {name: layout.layer(*numbers) for name, numbers in LAYERS.items()}


def box(name, x_min, y_min, x_max, y_max):
    top.shapes(layer[name]).insert(db.DBox(x_min, y_min, x_max, y_max))


def square(name, x, y, half):
    box(name, x - half, y - half, x + half, y + half)


for name, (y, length) in WIRES.items():

    # Transistor and its poly landing
    box("Activ", 0.0, y, 1.0, y + GATE_WIDTH)
    box("GatPoly", 0.5 - GATE_LENGTH / 2, y - 0.2, 0.5 + GATE_LENGTH / 2, y + 1.5)
    box("GatPoly", 0.3, y + 1.5, 0.7, y + 1.9)
    square("Cont", 0.5, y + 1.7, 0.08)

    # Long Metal1 from the gate
    box("Metal1", 0.5 - WIRE_WIDTH / 2, y + 1.7 - WIRE_WIDTH / 2, 0.5 + length, y + 1.7 + WIRE_WIDTH / 2)

    # Driver diffusion, joined to the wire's far end through Metal2 only
    end = 0.5 + length - 0.2
    driver_x = end + 4.0
    box("Activ", driver_x - 1.0, y + 0.2, driver_x + 1.0, y + 2.2)
    square("Cont", driver_x, y + 1.7, 0.08)
    square("Metal1", driver_x, y + 1.7, 0.25)
    square("Via1", driver_x, y + 1.7, 0.095)
    square("Via1", end, y + 1.7, 0.095)
    box("Metal2", end - 0.25, y + 1.45, driver_x + 0.25, y + 1.95)

    metal = (length + WIRE_WIDTH) * WIRE_WIDTH
    print(f"gate {name}: Metal1 {metal:.2f} um2 on {GATE_LENGTH * GATE_WIDTH:.3f} um2 of gate, "
          f"ratio {metal / (GATE_LENGTH * GATE_WIDTH):.1f}")

layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
