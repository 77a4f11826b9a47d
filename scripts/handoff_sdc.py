#!/usr/bin/env python3
import argparse
import re

from check_table import CannotRun, need, run

parser = argparse.ArgumentParser(description="Judge the written constraints of each level and mode against the source ones.")
parser.add_argument("--report", required=True)
parser.add_argument("runs", nargs="+", help="LEVEL:MODE:DIR or LEVEL:MODE:CORNER:DIR, each DIR holding source and written sessions")
arguments = parser.parse_args()

# Both sessions load the corners that the session writing the file loaded, so that the source
# constraints choose the same reference register for each port. Slack may then differ only by the
# rounding of written figures.
TOLERANCE = 3.0
# A file written from one corner is read at that corner alone and judged by the sign of each move.
# A written slack above the source's is optimistic and is allowed only the rounding of the two printed
# figures. A pessimistic move is held to the same bound, because such a file names the source's own
# reference registers, so any larger move is a changed constraint that takes margin from the chiplet.
OPTIMISTIC = 0.05
PESSIMISTIC = 0.05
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


def moves(source, written):
    """Signed moves, written less source slack, of the keys timed on both sides."""
    return {key: written[key] - source[key] for key in source
            if source[key] is not None and written.get(key) is not None}


def judge_moves(table, name, kind, count, found):
    optimistic = {key: move for key, move in found.items() if move > OPTIMISTIC}
    pessimistic = {key: move for key, move in found.items() if -move > PESSIMISTIC}
    for label, sign, bound, over in (("optimistic", 1, OPTIMISTIC, optimistic), ("pessimistic", -1, PESSIMISTIC, pessimistic)):
        largest = max([0.0] + [sign * move for move in found.values()])
        table.add(f"{name}: largest {label} {kind} move ({count} checks)", f"{largest:.2f}", f"<= {bound:.2f}", not over, "ps")
        if largest > 0:
            key = max(found, key=lambda key: sign * found[key])
            table.note(f"{name}: largest {label} {kind} move at {' '.join(key)}")
        if over:
            worst = sorted(over, key=lambda key: -sign * over[key])[:5]
            table.note(f"{name}: {len(over)} {label} {kind} moves over {bound:.2f} ps, first "
                       + ", ".join(f"{' '.join(key)} {over[key]:+.2f}" for key in worst))


def body(table):
    for run_spec in arguments.runs:
        fields = run_spec.split(":")
        if len(fields) not in (3, 4):
            raise CannotRun(f"run {run_spec!r} is not LEVEL:MODE:DIR or LEVEL:MODE:CORNER:DIR")
        level, mode, *corner, folder = fields
        name = " ".join([level, mode, *corner])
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
            if corner:
                judge_moves(table, name, kind, len(source[kind]), moves(source[kind], written[kind]))
                continue
            table.add(f"{name}: worst {kind} slack difference ({len(source[kind])} checks)", f"{worst:.2f}",
                      f"<= {TOLERANCE:.0f}", worst <= TOLERANCE, "ps")
            if where:
                table.note(f"{name}: largest {kind} difference at {where}")


run("handoff_sdc", arguments.report, body)
