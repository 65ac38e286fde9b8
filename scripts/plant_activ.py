# KLayout batch script: klayout -zz -r scripts/plant_activ.py -rd input=GDS -rd output=GDS
import sys

import pya

SIDE = 1.0
STEP = 0.5

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
activ = layout.find_layer(1, 0)
if activ is None:
    print(f"plant_activ: {input} has no Activ")
    sys.exit(1)


def um(value):
    return int(round(value / layout.dbu))


# FREE SPOT
# The box goes where no Activ lies yet, so that it changes the geometry and not
# only the shape count. The search starts at the die centre and walks east.
centre = top.bbox().center()
for step in range(10000):
    box = pya.Box(centre.x + um(step * STEP), centre.y, centre.x + um(step * STEP + SIDE), centre.y + um(SIDE))
    if pya.Region(top.begin_shapes_rec_touching(activ, box)).interacting(pya.Region(box)).is_empty():
        break
else:
    print("plant_activ: no free spot east of the die centre")
    sys.exit(1)

top.shapes(activ).insert(box)
layout.write(output)
print(f"plant_activ: Activ box {box.to_dtype(layout.dbu)} um added, wrote {output}")
