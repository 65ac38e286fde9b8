import re
import sys

import pya

# Layers by the kit's layer map
SEAL_RING = (39, 0)
FILL = {"Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22),
        "Metal4": (50, 22), "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}
PIN_TEXT = (134, 25)


def fail(message):
    print(f"GDS READBACK FAIL: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if [cell.name for cell in tops] != ["pienza_stw"]:
    fail(f"top cells {[cell.name for cell in tops]}, not pienza_stw alone")
top = tops[0]

# OUTLINE AGAINST THE DEF
with open(def_file) as text:
    die = next((line for line in text if line.startswith("DIEAREA")), None)
if die is None:
    fail(f"no DIEAREA in {def_file}")
units = [int(value) for value in re.findall(r"-?\d+", die)]
box = top.dbbox()
outline = [box.left, box.bottom, box.right, box.top]
expected = [value / 1000 for value in units]
if any(abs(a - b) > 0.001 for a, b in zip(outline, expected)):
    fail(f"outline {outline} um differs from the DEF's die {expected} um")


def count(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    return sum(1 for _ in top.begin_shapes_rec(index).each())


# SEAL RING AND FILL
seal = count(*SEAL_RING)
if seal == 0:
    fail("no seal ring shapes on 39/0")
fills = {name: count(*pair) for name, pair in FILL.items()}
empty = [name for name, number in fills.items() if number == 0]
if empty:
    fail(f"no fill on {', '.join(empty)}")

# PIN LABELS
labels = set()
index = layout.find_layer(*PIN_TEXT)
if index is not None:
    for shape in top.begin_shapes_rec(index).each():
        if shape.shape().is_text():
            labels.add(shape.shape().text_string)
with open(def_file) as text:
    pins = re.findall(r"^\s+- (\S+) \+ NET \S+ \+ SPECIAL \+ DIRECTION \w+ \+ USE SIGNAL", text.read(), re.M)
if not pins:
    fail(f"no signal pins read from {def_file}")
missing = sorted(set(pins) - labels)
if missing:
    fail(f"{len(missing)} of {len(pins)} signal pins have no label on TopMetal2: {', '.join(missing[:5])}")

print(f"GDS READBACK pienza_stw outline {box.width():.3f} x {box.height():.3f} um, seal ring {seal} shapes, "
      f"{len(pins)} signal pin labels, fill shapes " + ", ".join(f"{name} {number}" for name, number in fills.items()))
