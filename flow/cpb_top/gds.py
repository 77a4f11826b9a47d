#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the top's DEF to GDS with the layouts of its cells and blocks.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--technology", required=True, help="the platform's KLayout technology, for its LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
parser.add_argument("--layouts", nargs="+", required=True, help="GDS of the cells and blocks")
parser.add_argument("--empty", nargs="*", default=[], help="blocks that have no layout and stay empty")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.macro_layout_files = arguments.layouts
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Every cell comes from its GDS and never from its LEF abstract, so a missing layout shows as an
# empty cell below. The top's own vias get a prefix, because the partition's GDS brings vias of
# the same names.
config.macro_resolution_mode = 2
config.via_cellname_prefix = f"{arguments.top}_"
config.produce_obstructions = False
config.produce_blockages = False

layout = db.Layout()
layout.read(arguments.def_file, options)

tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    sys.exit(f"{arguments.def_file}: top cells {tops}, expected {arguments.top} alone")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in arguments.empty)
if empty:
    sys.exit(f"{arguments.def_file}: {len(empty)} cells have no layout, first {empty[0]}")
for name in arguments.empty:
    cell = layout.cell(name)
    if cell is None or not cell.is_empty():
        sys.exit(f"{arguments.def_file}: {name} was to stay empty but is {'missing' if cell is None else 'drawn'}")

# without the date, so that the same layout streams to the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(arguments.out, save)
print(f"{arguments.out}: {layout.cells()} cells, top {arguments.top}, empty {' '.join(arguments.empty) or 'none'}")
