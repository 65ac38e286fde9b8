# KLayout batch script: klayout -zz -r scripts/compare_base.py -rd before=GDS -rd after=GDS -rd layer_table=LYP
import os
import re
import sys
import time

import pya

# LAYERS ALLOWED TO DIFFER
# A metal-only change reroutes wires, moves vias and refills the metal, so the
# routing layers and the vias between them may differ in their drawing, pin,
# text and fill datatypes. Every other layer and datatype in either file, the
# metal resistor marks among them, must be equal.
BACK_END = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
    "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
]
ROUTED_PURPOSES = ["drawing", "pin", "text", "filler"]
THREADS = 4
SHOWN_MARKERS = 5

globals().setdefault("threads", THREADS)
started = time.time()
failures = []


def stop(message):
    print(f"compare_base: {message}")
    print("GDS BASE LAYERS FAIL")
    sys.exit(1)


# KIT LAYER TABLE
if not os.path.isfile(layer_table):
    stop(f"no layer table at {layer_table}")
with open(layer_table) as table:
    entries = re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)</source>", table.read())
names = {}
for name, number, datatype in entries:
    names.setdefault((int(number), int(datatype)), name)

allowed = {
    key for key, name in names.items()
    if name.split(".")[0] in BACK_END and name.split(".")[-1] in ROUTED_PURPOSES
}
missing = [layer for layer in BACK_END if f"{layer}.drawing" not in names.values()]
if missing:
    stop(f"the layer table names no drawing layer for {', '.join(missing)}")

print("allowed to differ: " + ", ".join(f"{names[key]} {key[0]}/{key[1]}" for key in sorted(allowed)))

# LAYOUTS
layouts = {}
for side, path in (("1.0", before), ("1.1", after)):
    if not os.path.isfile(path):
        stop(f"no GDS at {path}")
    layout = pya.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells ({', '.join(tops[:5])})")
    layouts[side] = layout
    print(f"{side}: {path}, top cell {tops[0]}, {layout.cells()} cells, read after {time.time() - started:.0f} s")

old, new = layouts["1.0"], layouts["1.1"]
if old.top_cell().name != new.top_cell().name:
    stop(f"top cells differ: {old.top_cell().name} and {new.top_cell().name}")
if old.dbu != new.dbu:
    stop(f"database units differ: {old.dbu} and {new.dbu}")


# FLAT SHAPE COUNTS
# Each cell's shapes are counted once for every placement of the cell in the
# flattened top.
def placements(layout):
    counts = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def flat_count(layout, counts, layer):
    shapes = 0
    texts = 0
    if layer is None:
        return shapes, texts
    for index, count in counts.items():
        cell_shapes = layout.cell(index).shapes(layer)
        shapes += count * cell_shapes.size()
        texts += count * sum(1 for _ in cell_shapes.each(pya.Shapes.STexts))
    return shapes, texts


old_counts = placements(old)
new_counts = placements(new)


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


# LAYER BY LAYER
# Polygons are compared by a hierarchical XOR of the flattened top, texts by
# their string and position. The routing layers are only counted, because
# their XOR takes longer than that of all other layers and decides nothing.
# Every layer goes into the store before the first comparison, because the
# store maps one layout's cells onto the other's once for all the layers
# loaded at that time, and that mapping is the longest step of the run.
store = pya.DeepShapeStore()
store.threads = min(int(threads), THREADS)


def load(layout, layer, polygons, texts):
    loaded = [pya.Region(), pya.Region()]
    if polygons:
        loaded[0] = pya.Region(layout.top_cell().begin_shapes_rec(layer), store)
    if texts:
        loaded[1] = pya.Texts(layout.top_cell().begin_shapes_rec(layer), store).polygons(1, 1)
    return loaded


layers = {}
for key in sorted(layer_keys(old) | layer_keys(new)):
    old_layer = old.find_layer(*key)
    new_layer = new.find_layer(*key)
    old_shapes, old_texts = flat_count(old, old_counts, old_layer)
    new_shapes, new_texts = flat_count(new, new_counts, new_layer)
    loaded = None
    if old_shapes and new_shapes and key not in allowed:
        polygons = old_shapes > old_texts or new_shapes > new_texts
        texts = old_texts > 0 or new_texts > 0
        loaded = load(old, old_layer, polygons, texts) + load(new, new_layer, polygons, texts)
    layers[key] = (old_shapes, new_shapes, loaded)
print(f"{len(layers)} layers loaded after {time.time() - started:.0f} s")

print(f"{'layer':<24} {'gds':>7} {'shapes 1.0':>11} {'shapes 1.1':>11}  result")
for key, (old_shapes, new_shapes, loaded) in layers.items():
    name = names.get(key, "(not in the kit table)")
    line = f"{name:<24} {key[0]:>3}/{key[1]:<3} {old_shapes:>11} {new_shapes:>11}"

    if old_shapes == 0 or new_shapes == 0:
        side = "1.0" if new_shapes == 0 else "1.1"
        print(f"{line}  FAIL: only in {side}")
        failures.append(key)
        continue

    if key in allowed:
        print(f"{line}  may differ")
        continue

    old_polygons, old_texts, new_polygons, new_texts = loaded
    difference = old_polygons ^ new_polygons
    text_difference = old_texts.not_(new_texts, pya.Region.SamePropertiesConstraint)
    text_difference += new_texts.not_(old_texts, pya.Region.SamePropertiesConstraint)

    if difference.is_empty() and text_difference.is_empty():
        print(f"{line}  equal")
        continue
    area = difference.area() * old.dbu * old.dbu
    print(f"{line}  FAIL: differs (XOR {difference.count()} polygons, {area:.3f} um2, {text_difference.count()} texts)")
    failures.append(key)
    shown = 0
    for marker in (difference + text_difference).flatten().each():
        box = marker.bbox()
        print(f"    at ({box.left * old.dbu:.3f}, {box.bottom * old.dbu:.3f}) to ({box.right * old.dbu:.3f}, {box.top * old.dbu:.3f}) um")
        shown += 1
        if shown == SHOWN_MARKERS:
            break

print(f"compared in {time.time() - started:.0f} s with {store.threads} threads")
if failures:
    print("GDS BASE LAYERS FAIL: " + " ".join(f"{layer}/{datatype}" for layer, datatype in failures))
    sys.exit(1)
compared = len(layers) - len([key for key in layers if key in allowed])
print(f"GDS BASE LAYERS PASS: {compared} layers equal, {len(layers) - compared} routing layers not compared")
