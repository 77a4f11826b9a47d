#!/usr/bin/env python3
import argparse
import csv

from check_table import CannotRun, need, run

parser = argparse.ArgumentParser(description="Judge the flat timing runs of both levels.")
parser.add_argument("--report", required=True)
parser.add_argument("--period", type=float, default=888.8, help="CK_ROOT period, ps")
parser.add_argument("runs", nargs="+", help="MODE:CORNER:FILE for each session")
arguments = parser.parse_args()

PERIODS = {"CK_D2": 2 * arguments.period, "CK_D4": 4 * arguments.period}


def read_run(path):
    clocks, rows = {}, []
    with open(need(path, "flat timing output")) as stream:
        lines = stream.read().splitlines()
    body = [line for line in lines if not line.startswith("# clock ")]
    for line in lines:
        if line.startswith("# clock "):
            words = line.split()
            clocks[words[2]] = (float(words[3]), words[4:])
    for row in csv.DictReader(body, delimiter="\t"):
        if row["check"] not in ("setup", "hold") or None in row.values():
            raise CannotRun(f"{path}: unparsed row {row}")
        rows.append(row)
    if not clocks or not rows:
        raise CannotRun(f"{path} names no clock or no path")
    return clocks, rows


def divided_clocks(clocks, mode, corner):
    """Each partition and the top need their own CK_D2 and CK_D4 in the flat func run."""
    missing = []
    for owner in ["u_port0", "u_port1", "u_port2", "u_port3", "top"]:
        for kind, period in PERIODS.items():
            if owner == "top" and kind == "CK_D4":
                continue
            found = [name for name, (clock_period, sources) in clocks.items()
                     if abs(clock_period - period) < 0.5 and sources
                     and all((source.startswith(owner + "/")) == (owner != "top") for source in sources)]
            if not found:
                missing.append(f"{kind} of {owner}")
    if missing:
        raise CannotRun(f"{mode} {corner}: no generated clock for {', '.join(missing)}")


def body(table):
    for run_spec in arguments.runs:
        mode, corner, path = run_spec.split(":", 2)
        clocks, rows = read_run(path)
        if mode == "func":
            divided_clocks(clocks, mode, corner)
        for row in rows:
            figure = f"{mode} {corner} {row['check']} {row['clock']}"
            registers = int(row["registers"])
            if row["slack_ps"] == "none":
                if registers:
                    table.add(figure, "no path", "timed", False)
                continue
            slack = float(row["slack_ps"])
            failing = int(row["failing"])
            table.add(figure, f"{slack:.1f} ps, {failing} failing", ">= 0 ps", slack >= 0 and failing == 0)
            if slack < 0:
                table.note(f"{figure}: {row['startpoint']} to {row['endpoint']}")


run("flat_timing", arguments.report, body)
