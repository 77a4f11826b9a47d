#!/usr/bin/env python3
import argparse
import re

from check_table import need, run

parser = argparse.ArgumentParser(description="Whether the constraints limit the slew on clock paths.")
parser.add_argument("--report", required=True)
parser.add_argument("sdc", nargs="+")
arguments = parser.parse_args()


def body(table):
    limits = []
    for path in arguments.sdc:
        text = need(path, "constraints").read_text().replace("\\\n", " ")
        for line in text.splitlines():
            if re.match(r"\s*set_max_transition\b.*-clock_path", line):
                limits.append(f"{path}: {line.strip()}")
    # A clock-path slew limit must be measured at every clock pin of the final layout, at each corner
    # and mode. No such measurement is written, so a limit in the constraints fails here until it is.
    table.add("clock-path slew limits in the constraints", len(limits), "0 (no measurement is written)", not limits)
    for place in limits:
        table.note(place)


run("clock_slew", arguments.report, body)
