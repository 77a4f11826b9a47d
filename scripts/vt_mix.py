#!/usr/bin/env python3
import argparse
import re

from check_table import CannotRun, run
from layout_cells import level_inputs, logic_cells, read_components, read_masters

parser = argparse.ArgumentParser(description="Share of SLVT cells at each level and over the die.")
parser.add_argument("--lef", required=True, nargs="+")
parser.add_argument("--copies", action="append", default=[], help="LEVEL:MASTER, a level placed on the die as often as the layouts hold MASTER")
parser.add_argument("--report", required=True)
parser.add_argument("levels", nargs="+", help="LEVEL:DEF of each level's final layout")
arguments = parser.parse_args()

# the specification's limit on SLVT cells, in percent of the cell count
LIMIT = 32.0


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        raise CannotRun(f"{master} is no ASAP7 cell of a known threshold")
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]


def body(table):
    masters = read_masters(arguments.lef)
    layouts = [(level, read_components(path)) for level, path in level_inputs(arguments.levels)]
    copies = {}
    for spec in arguments.copies:
        level, _, block = spec.partition(":")
        copies[level] = sum(master == block for _, components in layouts for _, master in components)
        if not copies[level]:
            raise CannotRun(f"no layout places {block}, which stands for {level}")
    die_cells = die_slvt = 0
    for level, components in layouts:
        counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
        for _, master, _ in logic_cells(components, masters):
            counts[flavour(master)] += 1
        cells = sum(counts.values())
        share = 100.0 * counts["SLVT"] / cells
        table.add(f"{level} SLVT cells ({counts['SLVT']} of {cells}; LVT {counts['LVT']}, RVT {counts['RVT']})",
                  f"{share:.2f}", f"<= {LIMIT:.0f}", share <= LIMIT, "%")
        die_cells += copies.get(level, 1) * cells
        die_slvt += copies.get(level, 1) * counts["SLVT"]
    share = 100.0 * die_slvt / die_cells
    table.add(f"die SLVT cells ({die_slvt} of {die_cells})", f"{share:.2f}", f"<= {LIMIT:.0f}", share <= LIMIT, "%")


run("vt_mix", arguments.report, body)
