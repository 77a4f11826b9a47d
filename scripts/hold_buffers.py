#!/usr/bin/env python3
import argparse
import re

from check_table import run
from layout_cells import level_inputs, logic_cells, read_components, read_masters

parser = argparse.ArgumentParser(description="Area of the cells that hold repair added, against the cell area of each level.")
parser.add_argument("--lef", required=True, nargs="+")
parser.add_argument("--report", required=True)
parser.add_argument("levels", nargs="+", help="LEVEL:DEF of each level's final layout")
arguments = parser.parse_args()

# the specification's limit on hold buffers, in percent of cell area
LIMIT = 10.0

# Hold repair names each cell it adds hold<N>, and only it uses the HB delay cells, which synthesis
# and setup repair are barred from.
HOLD_NAME = re.compile(r"hold\d+$")
HOLD_MASTER = re.compile(r"HB\d")


def body(table):
    masters = read_masters(arguments.lef)
    for level, path in level_inputs(arguments.levels):
        cells = logic_cells(read_components(path), masters)
        total = sum(area for _, _, area in cells)
        hold = [(name, master, area) for name, master, area in cells
                if HOLD_NAME.search(name.split("/")[-1]) or HOLD_MASTER.match(master)]
        area = sum(area for _, _, area in hold)
        share = 100.0 * area / total
        table.add(f"{level} hold cells ({len(hold)} of {len(cells)}, {area:.1f} of {total:.1f} um2)",
                  f"{share:.2f}", f"< {LIMIT:.0f}", share < LIMIT, "%")


run("hold_buffers", arguments.report, body)
