#!/usr/bin/env python3
import argparse
import re

from check_table import CannotRun, need, run

parser = argparse.ArgumentParser(description="Throughput and ack-to-credit latency from the workload run of the top testbench.")
parser.add_argument("--log", required=True, nargs="*", help="log of the workload run")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# the specification's limits, in CK_ROOT cycles
LIMITS = {"flit_cycles": 16.0, "ack_credit_cycles": 11.0}


def body(table):
    if len(arguments.log) != 1:
        raise CannotRun(f"{len(arguments.log)} logs of the workload run were found, where exactly one is needed: {' '.join(arguments.log)}")
    text = need(arguments.log[0], "workload log").read_text()
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS\s*$", text, re.M):
        raise CannotRun(f"the workload run in {arguments.log[0]} did not pass")
    figures = {}
    for line in re.findall(r"^FIGURE .*$", text, re.M):
        match = re.fullmatch(r"FIGURE (\w+) ([-+]?\d+(?:\.\d+)?)\s*", line)
        if not match:
            raise CannotRun(f"unparsed line {line!r}")
        figures[match.group(1)] = float(match.group(2))
    for name, limit in LIMITS.items():
        if name not in figures:
            raise CannotRun(f"the workload run printed no FIGURE {name}")
        table.add(name, f"{figures[name]:g}", f"<= {limit:g}", figures[name] <= limit, "CK_ROOT cycles")


run("bench_figures", arguments.report, body)
