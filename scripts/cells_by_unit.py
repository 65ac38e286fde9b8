#!/usr/bin/env python3
import collections
import os
import re
import sys

netlist, report = sys.argv[1], sys.argv[2]
libs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
liberty = os.path.join(libs, "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

# CELL AREAS
area = {}
cell = None
with open(liberty) as text:
    for line in text:
        found = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell and cell not in area:
            area[cell] = float(found.group(1))

# UNIT OF AN INSTANCE
# Head channels are one unit each, and cells of stw_core's own logic or of the
# chip top go by the module that holds them.
def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return "stw_core (glue)" if parts[0] == "u_core" else "pienza_stw (top)"
    if parts[1].startswith("g_head["):
        return "head_channel " + parts[1][len("g_head["):].rstrip("]")
    return parts[1]

# INSTANCES
cells = collections.Counter()
registers = collections.Counter()
cell_area = collections.Counter()
macros = collections.Counter()
pads = collections.Counter()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\].$]+)\s*\(")
with open(netlist) as text:
    for line in text:
        found = instance.match(line)
        if not found:
            continue
        master, name = found.group(1), found.group(2).lstrip("\\")
        if master.startswith("RM_IHPSG13"):
            macros[master] += 1
        elif master.startswith("sg13g2_IOPad"):
            pads[master] += 1
        elif master in area:
            unit = unit_of(name)
            cells[unit] += 1
            cell_area[unit] += area[master]
            if re.match(r"sg13g2_s?df", master):
                registers[unit] += 1

# REPORT
heads = sorted(unit for unit in cells if unit.startswith("head_channel "))
with open(report, "w") as out:
    out.write(f"{'unit':24} {'cells':>8} {'registers':>10} {'area um2':>12}\n")
    for unit in sorted(cells, key=lambda u: (u.startswith("head_channel "), u)):
        out.write(f"{unit:24} {cells[unit]:8d} {registers[unit]:10d} {cell_area[unit]:12.0f}\n")
    if heads:
        head_cells = sum(cells[h] for h in heads)
        out.write(f"{'head channels, mean':24} {head_cells / len(heads):8.0f}\n")
    out.write(f"{'standard cells':24} {sum(cells.values()):8d} {sum(registers.values()):10d} {sum(cell_area.values()):12.0f}\n")
    for master, count in sorted(macros.items()):
        out.write(f"{master:40} {count:4d}\n")
    out.write(f"{'pad cells':40} {sum(pads.values()):4d}\n")
