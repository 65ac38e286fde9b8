#!/usr/bin/env python3

import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;\s*)$")


def subtract(box, hole):
    x0, y0, x1, y1 = box
    a0, b0, a1, b1 = hole
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [box]
    pieces = []
    if b0 > y0:
        pieces.append((x0, y0, x1, b0))
    if b1 < y1:
        pieces.append((x0, b1, x1, y1))
    middle0, middle1 = max(y0, b0), min(y1, b1)
    if a0 > x0:
        pieces.append((x0, middle0, a0, middle1))
    if a1 < x1:
        pieces.append((a1, middle0, x1, middle1))
    return pieces


def main(blocked, output):
    lines = open(blocked).read().splitlines()

    # PIN SHAPES BY LAYER
    holes = {}
    section, layer = None, None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "pin" and len(words) == 2:
            section = None
        if words[:1] == ["LAYER"]:
            layer = words[1]
        found = RECT.match(line)
        if found and section == "pin":
            holes.setdefault(layer, []).append(tuple(float(value) for value in found.groups()[1:5]))
    if not holes:
        sys.exit(f"open_pads: no pin shapes in {blocked}")

    # OBSTRUCTIONS WITH THE PINS CUT OUT
    written = []
    section, layer, opened = None, None, 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words == ["END"] and section == "obs":
            section = None
        if words[:1] == ["LAYER"]:
            layer = words[1]
        found = RECT.match(line)
        if not (found and section == "obs" and layer in holes):
            written.append(line)
            continue
        pieces = [tuple(float(value) for value in found.groups()[1:5])]
        for hole in holes[layer]:
            pieces = [piece for box in pieces for piece in subtract(box, hole)]
        opened += 1
        for piece in pieces:
            written.append(found.group(1) + " ".join(f"{value:g}" for value in piece) + found.group(6))
    if not opened:
        sys.exit(f"open_pads: no obstruction in {blocked} lies on a pin layer")
    open(output, "w").write("\n".join(written) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:])
