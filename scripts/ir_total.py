#!/usr/bin/env python3
import argparse
import json
import re

from check_table import CannotRun, need, run

parser = argparse.ArgumentParser(description="Static IR drop of each rail, summed over the partition and the top.")
parser.add_argument("--report", required=True)
parser.add_argument("levels", nargs="+", help="LEVEL:REPORT_JSON of each level's sign-off run")
arguments = parser.parse_args()

# The specification's 3% a rail holds for both levels together, because a partition's own drop adds
# to the drop of the top's grid at its pins.
LIMIT = 3.0


def drops(level, path):
    report = json.loads(need(path, f"sign-off report of {level}").read_text())
    if report.get("early"):
        raise CannotRun(f"{path} is an early run, which has no IR drop")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise CannotRun(f"{path}: the ir check did not run to a figure ({check.get('status') if check else 'absent'})")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-+0-9.eE]+) % ", item.get("text", ""))
        if not value:
            raise CannotRun(f"{path}: {item['name']} gives no drop: {item.get('text')!r}")
        found[match.group(1)] = float(value.group(1))
    if not found:
        raise CannotRun(f"{path}: the ir check names no rail")
    return found


def body(table):
    levels = {}
    for spec in arguments.levels:
        level, _, path = spec.partition(":")
        levels[level] = drops(level, path)
    rails = set.union(*(set(found) for found in levels.values()))
    for rail in sorted(rails):
        missing = [level for level, found in levels.items() if rail not in found]
        if missing:
            raise CannotRun(f"{rail} has no drop at {', '.join(missing)}")
        parts = " + ".join(f"{level} {found[rail]:.3g}" for level, found in levels.items())
        total = sum(found[rail] for found in levels.values())
        table.add(f"{rail} ({parts})", f"{total:.3g}", f"<= {LIMIT:.0f}", total <= LIMIT, "%")


run("ir_total", arguments.report, body)
