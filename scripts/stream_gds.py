# KLayout batch script: klayout -zz -r scripts/stream_gds.py -rd input_def=DEF -rd output_gds=GDS
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_masters = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in sram_masters]
gds_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
] + [os.path.join(kit, "sg13g2_sram", "gds", master + ".gds") for master in sram_masters]

# DEF WITH THE PLATFORM'S LAYER MAP
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(input_def, options)
top = layout.top_cell()

# CELL LAYOUTS
# The cells read from the LEF hold only their abstracts, which are cleared so
# that each GDS fills its cell in place. The router's via cells and the cell of
# the database's metal fill stay.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
for path in gds_files:
    layout.read(path)

# The SRAM layouts carry empty bit-cell placeholders, and nothing else may be empty.
empty = [
    cell.name for cell in layout.each_cell()
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_16x2_")
]
if empty:
    print(f"stream_gds: {len(empty)} cells without a layout, such as {empty[:5]}")
    sys.exit(1)

# TOP CELL ONLY
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(output_gds)
print(f"stream_gds: wrote {output_gds} with top cell {top.name}")
