#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="List the runs of a design's bench, one line each: name and plusargs.")
parser.add_argument("--design", required=True, help="design file, whose bench lists the runs")
parser.add_argument("--signoff", required=True, help="sign-off configuration, whose extra benches add runs")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"runs: {message}")


design = json.load(open(arguments.design))
bench = design["bench"]
runs = list(bench["plusargs"])
for extra in tomllib.load(open(arguments.signoff, "rb")).get("extra_bench", []):
    if extra["top"] != bench["top"] or extra["files"] != bench["files"]:
        fail(f"an extra bench of {arguments.signoff} is not the bench of {arguments.design}")
    runs += extra["plusargs"]
if not runs:
    fail(f"{arguments.design} lists no runs")

# The bench takes the CK_ROOT period of the design, as sign-off gives it.
periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "ck_root"]
if len(periods) != 1:
    fail(f"{arguments.design} gives no single ck_root period")

names = set()
for plusargs in runs:
    words = plusargs.split()
    options = dict(word.lstrip("+").partition("=")[::2] for word in words)
    if "test" not in options or any(not word.startswith("+") for word in words):
        fail(f"cannot name the run '{plusargs}'")
    name = "_".join([options.pop("test")] + [key + value for key, value in options.items()])
    if not re.fullmatch(r"[A-Za-z0-9_.]+", name) or name in names:
        fail(f"the run '{plusargs}' gives the name {name}, which is unusable or taken")
    names.add(name)
    if "period_ns" not in options:
        words.append(f"+period_ns={periods[0]}")
    print(name, *words)
