"""GDS merge of a routed level"""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block, with its LEF beside the views")
args = parser.parse_args()

pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
srams = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]

# Read the DEF with the same LEF as layout, and the kit's layer map
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(pdk, "sg13g2_sram", "lef", sram + ".lef") for sram in srams]
# A relative path would count from the DEF's folder
for block in args.block:
    lef_files.append(os.path.abspath(os.path.join(os.path.dirname(block), "views", "eom_channel.lef")))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_lef_pins = True
config.lef_pins_suffix = ".PIN"
config.lef_pins_datatype = 2
config.dbu = 0.001

# Take every cell's layout from its GDS rather than from its LEF
cell_gds = [os.path.join(pdk, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_gds += [os.path.join(pdk, "sg13g2_sram", "gds", sram + ".gds") for sram in srams]
cell_gds += [os.path.abspath(block) for block in args.block]
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 2

print(f"reading {args.def_file}")
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# Fail on any cell that has no layout
# The SRAMs' own GDS holds a few empty bit-cell frames, which are allowed.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or re.match(r"RM_IHPSG13_\dP_BITKIT_", cell.name):
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(set(empty))[:20])} ({len(empty)} in all)")

print(f"writing {args.gds}: top cell {top.name}, {layout.cells()} cells")
layout.write(args.gds)
