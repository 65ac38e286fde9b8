#!/usr/bin/env python3
import re
import sys

# The SRAM Liberty times A_DOUT from A_CLK alone, so the SDF has no row for
# the BIST clock, and the model's A_BIST_CLK path would keep its 1 ns default.
# Both clock pins are on the same net in this design, so every A_CLK row of a
# macro is repeated for A_BIST_CLK.
MACRO = re.compile(r'\(CELLTYPE "RM_IHPSG13_1P_\w+"\)')
ROW = re.compile(r"^(\s*\(IOPATH )A_CLK( A_DOUT\[\d+\] .*)$")

if len(sys.argv) != 3:
    sys.exit("usage: sdf_bist_clock.py INPUT_SDF OUTPUT_SDF")

in_macro = False
added = 0
macros = 0
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        if "(CELLTYPE" in line:
            in_macro = bool(MACRO.search(line))
            macros += in_macro
        target.write(line)
        match = ROW.match(line) if in_macro else None
        if match:
            target.write(f"{match.group(1)}A_BIST_CLK{match.group(2)}\n")
            added += 1

if macros == 0 or added == 0:
    sys.exit(f"sdf_bist_clock: {macros} macros and {added} output rows in {sys.argv[1]}")
print(f"sdf_bist_clock: {added} A_BIST_CLK rows added for {macros} macros")
