#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

from check_table import CannotRun, need

COLUMNS = ["check", "group", "slack_ps", "startpoint", "endpoint", "launch_clock", "capture_clock", "path_group"]


def read_run(path, check):
    """Header lines and the rows of one check from a session's table."""
    lines = need(path, "interface path table").read_text().splitlines()
    header = [line[2:] for line in lines if line.startswith("# ")]
    rows = list(csv.DictReader([line for line in lines if not line.startswith("# ")], delimiter="\t"))
    if not rows or list(rows[0].keys()) != COLUMNS:
        raise CannotRun(f"{path} is not a table of {', '.join(COLUMNS)}")
    rows = [row for row in rows if row["check"] == check]
    for row in rows:
        if None in row.values() or "" in row.values():
            raise CannotRun(f"{path}: unparsed row {row}")
        float(row["slack_ps"])
    if not rows or rows[-1]["group"] != "rest":
        raise CannotRun(f"{path} has no {check} rows ending with the rest of the design")
    return header, rows


def main():
    parser = argparse.ArgumentParser(description="Worst functional path of each interface group of the top.")
    parser.add_argument("--setup", required=True, help="table of the slow corner's session")
    parser.add_argument("--hold", required=True, help="table of the fast corner's session")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        setup_header, setup = read_run(arguments.setup, "setup")
        hold_header, hold = read_run(arguments.hold, "hold")
        if [row["group"] for row in setup] != [row["group"] for row in hold]:
            raise CannotRun("the two sessions list different groups")
    except CannotRun as error:
        print(f"interface_paths: FAIL, cannot run: {error}", file=sys.stderr)
        sys.exit(2)
    except (OSError, ValueError) as error:
        print(f"interface_paths: FAIL, cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)

    table = [("check", "group", "slack (ps)", "startpoint", "endpoint", "clocks")]
    for check, rows in (("setup SS", setup), ("hold FF", hold)):
        for row in rows:
            clocks = row["launch_clock"] if row["launch_clock"] == row["capture_clock"] \
                else f"{row['launch_clock']} to {row['capture_clock']}"
            group = row["group"] if row["group"] != "rest" else f"rest ({row['path_group']})"
            table.append((check, group, f"{float(row['slack_ps']):+.1f}", row["startpoint"], row["endpoint"], clocks))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    lines = [f"setup: {line}" for line in setup_header] + [f"hold: {line}" for line in hold_header] + [""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    text = "\n".join(lines) + "\n"
    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
