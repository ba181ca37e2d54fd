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
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Add the kit's seal ring and fill to a chip GDS")
parser.add_argument("input", help="GDS streamed by the flow")
parser.add_argument("output", help="GDS with seal ring and fill")
parser.add_argument("--converter", default="dual_adc", help="master whose outline takes no fill")
parser.add_argument("--converter-lef", default="views/dual_adc.lef", help="its abstract, for the outline")
parser.add_argument("--no-converter", action="store_true",
                    help="accept a layout without the converter (a partition, for tests of the fill)")
parser.add_argument("--klayout", default="klayout")
arguments = parser.parse_args()

pdk = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
scripts = pdk / "libs.tech/klayout/tech/scripts"
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(pdk / "libs.tech/klayout"))
start = time.monotonic()

# The nofill datatype of every layer that the kit's fill scripts draw, and
# the general metal fill blocker
NOFILL_LAYERS = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23), (67, 23),
                 (126, 23), (134, 23), (160, 0)]
TOP_METAL_NOFILL       = {126, 134}
TOP_METAL_FILL_SPACING = 3.0

# Activ and GatPoly fill, in um. The GatPoly bar crosses the Activ square
# with 0.2 um end caps (GFil.j asks 0.18), so that both reach their global
# densities on the little free area the pad ring leaves.
TILE         = (4.6, 4.8)
ACTIV_FILL   = db.DBox(0.6, 0.7, 4.0, 4.1)
GATPOLY_FILL = db.DBox(0.4, 1.3, 4.2, 3.5)

# The largest spacing the kit asks of Activ or GatPoly fill (AFil.i, to a
# PWell:block edge) is kept from every cell outline and front-end shape.
FILL_SPACING = 1.5

EDGE_SEAL        = (39, 0)
ACTIV_FILLER     = (1, 22)
GATPOLY_FILLER   = (5, 22)
FRONT_END_NOFILL = [(1, 23), (5, 23)]
FRONT_END_LAYERS = [(1, 0), (1, 20), (1, 22), (5, 0), (5, 22), (6, 0), (7, 0), (7, 21), (14, 0),
                    (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]

# Metal1 to Metal5 fill squares, side and spacing in um, largest first.
# Fill keeps MFil.c from drawn metal and MFil.d from TRANS. No-fill areas
# and slits are kept at MFil.c as well, since the converter's own metal
# reaches its outline.
METALS         = [8, 10, 30, 50, 67]
METAL_FILLER   = 22
METAL_FILL     = [(2.0, 1.2), (1.6, 0.42), (1.0, 0.42)]
METAL_SPACING  = 0.42
TRANS_SPACING  = 1.0
TRANS          = (26, 0)
NO_METAL_FILL  = (160, 0)
THREADS        = 4

# Metals and vias. A master drawn on these alone (a via) is no obstacle to
# front-end fill; any other layer, an outline or a pad opening makes it one.
BACK_END_LAYERS = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def run_klayout(script, *options, source=None):
    command = [arguments.klayout, "-n", "sg13g2", "-zz", "-r", str(script)]
    for option in options:
        command += ["-rd", option]
    if source:
        command.append(source)
    print(" ".join(command), flush=True)
    subprocess.run(command, env=environment, check=True)


def elapsed():
    return f"{time.monotonic() - start:.0f} s"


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
    if converter is None and arguments.no_converter:
        print(f"no cell {arguments.converter}: fill is not blocked")
    elif converter is None:
        sys.exit(f"no cell {arguments.converter} in {arguments.input}")
    else:
        # The abstract's cell is empty in the GDS, so its outline comes from
        # the LEF's SIZE, placed by the instance's transformation.
        lef = pathlib.Path(arguments.converter_lef).read_text()
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef, re.M)
        extent = db.Box(0, 0, round(float(size.group(1)) / layout.dbu),
                        round(float(size.group(2)) / layout.dbu))
        outlines = []
        for instance in top.each_inst():
            if instance.cell_index == converter.cell_index():
                outlines.append(extent.transformed(instance.trans))
        if not outlines:
            sys.exit(f"no instance of {arguments.converter} in the top cell")
        # The kit's top-metal filler keeps TM1Fil.c and TM2Fil.c (3 um) from
        # drawn top metal but not from a no-fill area, and the converter's
        # own top metal may reach its outline, so those no-fill areas stand
        # 3 um beyond it.
        for layer, datatype in NOFILL_LAYERS:
            index = layout.layer(layer, datatype)
            grow = round(TOP_METAL_FILL_SPACING / layout.dbu) if layer in TOP_METAL_NOFILL else 0
            for outline in outlines:
                top.shapes(index).insert(outline.enlarged(grow, grow))
        print(f"fill blocked over {len(outlines)} {arguments.converter} outline(s): "
              + ", ".join(str(outline.to_dtype(layout.dbu)) for outline in outlines))

    # ------------------------------------------------------------------------
    # Activ and GatPoly fill
    # ------------------------------------------------------------------------

    # The kit's Activ and GatPoly step does not end on a die of this size, so
    # this fill is placed here in tiles, inside the seal ring and outside
    # every cell.
    layers = {index: layout.get_info(index) for index in layout.layer_indexes()}
    front_end = [index for index, info in layers.items() if (info.layer, info.datatype) in FRONT_END_LAYERS]
    nofill = [index for index, info in layers.items() if (info.layer, info.datatype) in FRONT_END_NOFILL]
    edge_seal = layout.find_layer(*EDGE_SEAL)

    # the inside of the seal ring
    seal_ring = [instance for instance in top.each_inst()
                 if not instance.cell.bbox(edge_seal).empty()] if edge_seal is not None else []
    if len(seal_ring) != 1:
        sys.exit(f"{len(seal_ring)} seal rings in the top cell")
    seal_ring = seal_ring[0]
    ring = db.Region(seal_ring.cell.begin_shapes_rec(edge_seal)).transformed(seal_ring.cplx_trans)
    inside = ring.merged().holes()
    if inside.is_empty():
        sys.exit("the seal ring encloses no area")

    # cell outlines, with the shapes of the top cell and the seal ring
    obstacles = {}
    blocked_area = db.Region()
    for instance in top.each_inst():
        if instance.cell_index == seal_ring.cell_index:
            continue
        master = instance.cell
        if master.cell_index() not in obstacles:
            obstacles[master.cell_index()] = any(
                layers[index].layer not in BACK_END_LAYERS and not master.bbox(index).empty()
                for index in layers)
        if obstacles[master.cell_index()]:
            blocked_area.insert(instance.bbox())
    for index in front_end:
        blocked_area.insert(top.shapes(index))
        blocked_area.insert(db.Region(seal_ring.cell.begin_shapes_rec(index)).transformed(seal_ring.cplx_trans))
    blocked_area.size(round(FILL_SPACING / layout.dbu))
    for index in nofill:
        blocked_area.insert(db.Region(top.begin_shapes_rec(index)))
    free_area = inside - blocked_area
    print(f"{sum(obstacles.values())} masters are obstacles to fill; free area "
          f"{free_area.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of {die.area() / 1e6:.3f} ({elapsed()})")

    # fill tile on the die's 5 nm grid
    fill_cell = layout.create_cell("activ_gatpoly_fill")
    fill_cell.shapes(layout.layer(*ACTIV_FILLER)).insert(ACTIV_FILL)
    fill_cell.shapes(layout.layer(*GATPOLY_FILLER)).insert(GATPOLY_FILL)
    tile = db.DBox(0, 0, *TILE).to_itype(layout.dbu)
    grid = round(0.005 / layout.dbu)
    origin = db.Point(top.bbox().left // grid * grid, top.bbox().bottom // grid * grid)
    top.fill_region(free_area, fill_cell.cell_index(), tile, db.Vector(tile.width(), 0),
                    db.Vector(0, tile.height()), origin, None, db.Vector(), None, db.Box())

    tiles = sum(instance.size() for instance in top.each_inst()
                if instance.cell_index == fill_cell.cell_index())
    if tiles == 0:
        sys.exit("no Activ or GatPoly fill could be placed")
    activ_area = tiles * ACTIV_FILL.area() / 1e6
    gatpoly_area = tiles * GATPOLY_FILL.area() / 1e6
    print(f"{tiles} fill tiles: Activ {activ_area:.3f} mm2, GatPoly {gatpoly_area:.3f} mm2 ({elapsed()})")

    # ------------------------------------------------------------------------
    # Metal1 to Metal5 fill
    # ------------------------------------------------------------------------

    # The kit's metal step places 1 um squares 1.5 to 2 um apart, which leaves
    # the routed core under the 25% that every 800 um window needs. Squares of
    # three sizes are placed here instead, each where the larger did not fit.
    # The first size is spaced wider, so that open areas stay near 40% and
    # the global densities well under their 60% limit.
    free_metal = {}
    for metal in METALS:
        inputs = {f"d{datatype}": index for datatype in (0, 2, 23, 24)
                  if (index := layout.find_layer(metal, datatype)) is not None}
        inputs.update({name: index for name, source in (("nomet", NO_METAL_FILL), ("trans", TRANS))
                       if (index := layout.find_layer(*source)) is not None})
        processor = db.TilingProcessor()
        processor.threads = THREADS
        processor.tile_size(200, 200)
        processor.tile_origin(die.left, die.bottom)
        processor.tile_border(2 * TRANS_SPACING, 2 * TRANS_SPACING)
        processor.input("inside", inside)
        for name, index in inputs.items():
            processor.input(name, layout, top.cell_index(), index)
        processor.var("d", round(METAL_SPACING / layout.dbu))
        processor.var("t", round(TRANS_SPACING / layout.dbu))
        blocks = [f"({' + '.join(name for name in inputs if name != 'trans')}).sized(d, d, 2)"]
        if "trans" in inputs:
            blocks.append("trans.sized(t, t, 2)")
        free = db.Region()
        processor.output("free", free)
        processor.queue(f"_output(free, (inside & _tile) - {' - '.join(blocks)})")
        processor.execute(f"free area of metal {metal}")

        # Fill lines up with the corners of the free area, so the area is
        # brought onto the 5 nm grid first. Sized in before the snap, no edge
        # moves outward: 2 nm suffices for straight edges, 4 nm for slanted.
        free.merge()
        straight = free.rectilinear().sized(-round(0.002 / layout.dbu))
        slanted = free.non_rectilinear().sized(-round(0.004 / layout.dbu))
        free_metal[metal] = straight.snapped(grid, grid) + slanted.snapped(grid, grid)
    print(f"room for metal fill found ({elapsed()})")

    spacing_dbu = round(METAL_SPACING / layout.dbu)
    for metal, free in free_metal.items():
        name = f"metal{METALS.index(metal) + 1}_fill"
        holder = layout.create_cell(name)
        top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))
        sizes = {}
        for side, spacing in METAL_FILL:
            square = db.DBox(0, 0, side, side).to_itype(layout.dbu)
            pitch = round((side + spacing) / layout.dbu)
            cell = layout.create_cell(f"{name}_{side:.1f}".replace(".", "p"))
            cell.shapes(layout.layer(metal, METAL_FILLER)).insert(square)
            # The margin spans half the spacing at least, so that no lattice of
            # narrow gaps is left between the squares for the next size.
            margin = max(spacing_dbu, (pitch - square.width() + 1) // 2)
            remaining = db.Region()
            holder.fill_region_multi(free, cell.cell_index(), square, db.Vector(pitch, 0), db.Vector(0, pitch),
                                     db.Vector(margin, margin), remaining, db.Box())
            free = remaining
            sizes[cell.cell_index()] = side

        # Two pieces of free area that meet at a corner each take squares up
        # to that corner, so a square too close to another is taken out. A
        # piece with slanted edges can start its squares off the 5 nm grid,
        # and those are taken out too.
        squares = db.Region(holder.begin_shapes_rec(layout.layer(metal, METAL_FILLER)))
        crowded = squares.interacting(squares.space_check(spacing_dbu).second_edges())
        removed = {polygon.bbox().p1 for polygon in crowded.each()}
        off_grid = 0
        for instance in list(holder.each_inst()):
            elements = list(instance.cell_inst.each_trans())
            on_grid = [trans for trans in elements if trans.disp.x % grid == 0 and trans.disp.y % grid == 0]
            off_grid += len(elements) - len(on_grid)
            kept = [trans for trans in on_grid if db.Point(trans.disp.x, trans.disp.y) not in removed]
            if len(kept) < len(elements):
                index = instance.cell_index
                instance.delete()
                for trans in kept:
                    holder.insert(db.CellInstArray(index, trans))

        counts = {index: 0 for index in sizes}
        for instance in holder.each_inst():
            counts[instance.cell_index] += instance.size()
        area = sum(counts[index] * side ** 2 for index, side in sizes.items()) / 1e6
        print(f"Metal{METALS.index(metal) + 1} fill: "
              + ", ".join(f"{counts[index]} of {side:.1f} um" for index, side in sizes.items())
              + f", {area:.3f} mm2, {crowded.count()} too close and {off_grid} off the grid"
              f" taken out ({elapsed()})")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(blocked, options)

    # ------------------------------------------------------------------------
    # Top metal fill
    # ------------------------------------------------------------------------

    run_klayout(scripts / "filler.py", f"output_file={arguments.output}", "no_activ", "no_metal",
                source=blocked)
    print(f"seal ring and fill done ({elapsed()})")
