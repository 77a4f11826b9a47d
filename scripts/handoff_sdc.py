#!/usr/bin/env python3
import argparse
import re

from check_table import CannotRun, need, run

parser = argparse.ArgumentParser(description="Judge the written constraints of each level and mode against the source ones.")
parser.add_argument("--report", required=True)
parser.add_argument("runs", nargs="+", help="LEVEL:MODE:DIR, each DIR holding source and written sessions")
arguments = parser.parse_args()

# Both sessions load both corners, as the session that wrote the file did, so that the source
# constraints choose the same reference register for each port. Slack may then differ only by the
# rounding of written figures.
TOLERANCE = 3.0
MESSAGE = re.compile(r"^(Warning|Error)\b|^\[(WARNING|ERROR) ")
LIBRARY_NOTE = re.compile(r"^Warning 1212: .* timing group from output port\.$")


def read_log(path):
    """Messages printed while the constraints were read, and whether the read ended."""
    lines = need(path, "session log").read_text().splitlines()
    if "CHECK read_sdc begin" not in lines or "CHECK read_sdc end" not in lines:
        raise CannotRun(f"{path}: the session did not read its constraints to the end")
    begin = lines.index("CHECK read_sdc begin")
    end = lines.index("CHECK read_sdc end")
    messages = [line for line in lines[begin + 1:end] if MESSAGE.match(line) or line.startswith("CHECK read_sdc error")]
    after = [line for line in lines[end + 1:] if MESSAGE.match(line) and not LIBRARY_NOTE.match(line)]
    return messages, after


def read_output(path):
    figures = {"clock": {}, "port": {}}
    procedure = clocks = None
    for line in need(path, "session output").read_text().splitlines():
        words = line.split("\t")
        if words[0] == "procedure" and len(words) == 2:
            procedure = int(words[1])
        elif words[0] == "clocks" and len(words) == 2:
            clocks = words[1].split()
        elif words[0] in figures and len(words) == 4:
            slack = None if words[3] == "none" else float(words[3])
            figures[words[0]][(words[1], words[2])] = slack
        else:
            raise CannotRun(f"{path}: unparsed line {line!r}")
    if procedure is None or clocks is None or not figures["port"]:
        raise CannotRun(f"{path} lacks the procedure, clock or port lines")
    return procedure, clocks, figures


def compare(source, written):
    """Worst difference in slack, and the keys timed on one side only."""
    worst, where, one_sided = 0.0, "", []
    for key in sorted(set(source) | set(written)):
        left, right = source.get(key), written.get(key)
        if (left is None) != (right is None):
            one_sided.append(" ".join(key))
        elif left is not None and abs(left - right) > worst:
            worst, where = abs(left - right), " ".join(key)
    return worst, where, one_sided


def body(table):
    for run_spec in arguments.runs:
        level, mode, folder = run_spec.split(":", 2)
        name = f"{level} {mode}"
        messages, after = read_log(f"{folder}/written.log")
        procedure, clocks, written = read_output(f"{folder}/written.tsv")
        # The source constraints time the design while they are read, so that a timing update's
        # warnings come inside their read and after the written file's.
        source_during, source_after = read_log(f"{folder}/source.log")
        source_after = source_during + source_after
        _, source_clocks, source = read_output(f"{folder}/source.tsv")

        table.add(f"{name}: messages while reading", len(messages), "0", not messages)
        for line in messages[:3]:
            table.note(f"{name}: {line}")
        table.add(f"{name}: procedure defined after reading", procedure, "0", procedure == 0)
        table.add(f"{name}: setup problems reported", len(after), f"{len(source_after)} as source", len(after) <= len(source_after))
        for line in after[:3]:
            table.note(f"{name}: {line}")
        table.add(f"{name}: clocks", " ".join(clocks), " ".join(source_clocks), clocks == source_clocks)
        for kind in ("clock", "port"):
            worst, where, one_sided = compare(source[kind], written[kind])
            table.add(f"{name}: {kind}s timed on one side only", len(one_sided), "0", not one_sided)
            if one_sided:
                table.note(f"{name}: timed on one side only: {', '.join(one_sided[:5])}")
            table.add(f"{name}: worst {kind} slack difference ({len(source[kind])} checks)", f"{worst:.2f}",
                      f"<= {TOLERANCE:.0f}", worst <= TOLERANCE, "ps")
            if where:
                table.note(f"{name}: largest {kind} difference at {where}")


run("handoff_sdc", arguments.report, body)
