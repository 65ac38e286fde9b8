# KLayout batch script: klayout -zz -r scripts/fill_gds.py -rd input=GDS -rd def=DEF -rd output=GDS
import re
import sys

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# FILL FRAME
# Fill stays inside the seal ring's inner edge.
seal = pya.Region(top.begin_shapes_rec(layout.find_layer(39, 0))).merged()
frame = seal.holes()
if frame.is_empty():
    print("fill_gds: no seal ring in the input")
    sys.exit(1)

# KEEP-OUTS
# Every cell outline except the seal ring, the router's vias, the metal fill,
# the bond pads and the ring's spacer cells, so that no fill enters a cell, a
# macro or a pad. The bond pads and spacers hold no devices, and their
# front-end layers, and those of the seal ring, whose chamfered corners reach
# inside the EdgeSeal frame, keep the spacings of the fill rules (1.1 um to
# Activ, GatPoly, Cont, the implants, TRANS and the wells, 1.5 um to
# PWell:block).
open_cells = re.compile(r"^(bondpad_|sg13g2_Filler)")
outlines = pya.Region()
open_indexes = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.endswith("_DEF_FILL"):
        continue
    if open_cells.match(name) or "sealring" in name.lower():
        open_indexes.add(instance.cell_index)
        continue
    outlines.insert(instance.bbox())
keepout = outlines.merged().sized(um(1.1))

for number, datatype, margin in [
    (1, 0, 1.1), (1, 23, 0.0), (5, 0, 1.1), (5, 23, 0.0), (6, 0, 1.1), (7, 21, 1.1),
    (14, 0, 1.1), (26, 0, 1.1), (28, 0, 1.1), (31, 0, 1.1), (32, 0, 1.1), (46, 21, 1.5),
]:
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(list(open_indexes))
    keepout += pya.Region(shapes).sized(um(margin))

# The process-monitor keep-out is the DEF's Metal1 blockage, and stays empty.
with open(globals()["def"]) as def_file:
    text = def_file.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S).group(0)
for match in re.finditer(r"- LAYER Metal1 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages):
    x0, y0, x1, y1 = (int(value) / units for value in match.groups())
    keepout.insert(pya.Box(um(x0), um(y0), um(x1), um(y1)).enlarged(um(1.0), um(1.0)))

free = frame - keepout.merged()

# FILL TILE
# Activ squares of 3.4 um and GatPoly bars of 4.2 x 2.0 um in rows 0.8 um
# apart, on a 5.0 x 7.0 um tile: 33% Activ and 24% GatPoly where the tile fits.
tile = layout.create_cell("FILL_ACTIV_GATPOLY")
tile.shapes(layout.layer(1, 22)).insert(pya.Box(0, 0, um(3.4), um(3.4)))
tile.shapes(layout.layer(5, 22)).insert(pya.Box(0, um(4.2), um(4.2), um(6.2)))
footprint = pya.Box(0, 0, um(5.0), um(7.0))

top.fill_region(free, tile.cell_index(), footprint, pya.Point(0, 0))
tiles = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())

layout.write(output)
area = tiles * 5.0 * 7.0 / 1e6
print(f"fill_gds: {tiles} tiles over {area:.3f} mm2, wrote {output}")
