# ----------------------------------------------------------------------------
# seal_and_fill.py  Seal ring and fill for the chip's GDS
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

import klayout.db as db

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Add the kit's seal ring and fill to a chip GDS")
parser.add_argument("input", help="GDS streamed by the flow")
parser.add_argument("output", help="GDS with seal ring and fill")
parser.add_argument("--converter", default="dual_adc", help="master whose outline takes no fill")
parser.add_argument("--converter-lef", default="views/dual_adc.lef", help="its abstract, for the outline")
parser.add_argument("--klayout", default="klayout")
arguments = parser.parse_args()

pdk = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
scripts = pdk / "libs.tech/klayout/tech/scripts"
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(pdk / "libs.tech/klayout"))

# The nofill datatype of every layer that the kit's fill scripts draw, and
# the general metal fill blocker
NOFILL_LAYERS = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23), (67, 23),
                 (126, 23), (134, 23), (160, 0)]


def run_klayout(script, *options, source=None):
    command = [arguments.klayout, "-n", "sg13g2", "-zz", "-r", str(script)]
    for option in options:
        command += ["-rd", option]
    if source:
        command.append(source)
    print(" ".join(command), flush=True)
    subprocess.run(command, env=environment, check=True)


with tempfile.TemporaryDirectory(dir=pathlib.Path(arguments.output).parent) as scratch:
    sealed = str(pathlib.Path(scratch) / "sealed.gds")
    blocked = str(pathlib.Path(scratch) / "blocked.gds")

    # ------------------------------------------------------------------------
    # Seal ring
    # ------------------------------------------------------------------------

    # The ring spans the whole die, which the flow's outline gives.
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    die = top.dbbox()
    print(f"die {die.width():.2f} x {die.height():.2f} um at ({die.left:.2f}, {die.bottom:.2f})")
    run_klayout(scripts / "sealring.py", f"input={arguments.input}", f"output={sealed}",
                f"width={die.width()}", f"height={die.height()}",
                f"offset_x={die.left}", f"offset_y={die.bottom}")

    # ------------------------------------------------------------------------
    # Fill blockers over the converter
    # ------------------------------------------------------------------------

    # The converter's own layout is dropped into its abstract later, so no
    # fill may lie over its outline on any layer.
    layout = db.Layout()
    layout.read(sealed)
    top = layout.top_cell()
    converter = layout.cell(arguments.converter)
    if converter is None:
        sys.exit(f"no cell {arguments.converter} in {arguments.input}")
    # The abstract's cell is empty in the GDS, so its outline comes from the
    # LEF's SIZE, placed by the instance's transformation.
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", pathlib.Path(arguments.converter_lef).read_text(), re.M)
    extent = db.Box(0, 0, round(float(size.group(1)) / layout.dbu), round(float(size.group(2)) / layout.dbu))
    outlines = []
    for instance in top.each_inst():
        if instance.cell_index == converter.cell_index():
            outlines.append(extent.transformed(instance.trans))
    if not outlines:
        sys.exit(f"no instance of {arguments.converter} in the top cell")
    for layer, datatype in NOFILL_LAYERS:
        index = layout.layer(layer, datatype)
        for outline in outlines:
            top.shapes(index).insert(outline)
    print(f"fill blocked over {len(outlines)} {arguments.converter} outline(s): "
          + ", ".join(str(outline.to_dtype(layout.dbu)) for outline in outlines))
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(blocked, options)

    # ------------------------------------------------------------------------
    # Fill
    # ------------------------------------------------------------------------

    # The kit's Activ and poly step does not end on a die of this size, so it
    # is left out; metal and top metal are filled.
    run_klayout(scripts / "filler.py", f"output_file={arguments.output}", "no_activ",
                source=blocked)
