#!/usr/bin/env python3
import argparse
import csv
import re

from check_table import CannotRun, need, run

parser = argparse.ArgumentParser(description="Clock arrival skew of every flop pair that crosses between clock ratios.")
parser.add_argument("--pairs", required=True, help="launch and capture clock pins of each pair")
parser.add_argument("--arrivals", required=True, nargs="+", help="CORNER:FILE of the flat clock arrivals")
parser.add_argument("--handoff", required=True, help="table of every pair, written for the hand-off")
parser.add_argument("--report", required=True)
parser.add_argument("--banks", type=int, default=1, help="banks of each buffer; two or more have bank-select registers")
arguments = parser.parse_args()

# the specification's skew limits, in ps
LIMITS = {"within": 80.0, "across": 100.0}
PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]


def owner(pin):
    match = re.match(r"(u_port\d+)/", pin)
    return match.group(1) if match else "top"


def select_of(pin):
    """Index of the buffer whose bank-select register holds the pin, or None for any other pin."""
    match = re.match(r"u_buffer(\d+)[./](?!.*u_macro/)", pin)
    return match.group(1) if match else None


def ratio(clock):
    return re.sub(r"_P\d+$", "", clock)


GATES = set()


def read_arrivals(path):
    arrivals = {}
    with open(need(path, "flat clock arrivals")) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if None in row.values():
                raise CannotRun(f"{path}: unparsed row {row}")
            arrivals[row["pin"]] = float(row["arrival_ps"])
            if row["kind"] == "gate":
                GATES.add(row["pin"])
    return arrivals


def body(table):
    corners = []
    for spec in arguments.arrivals:
        corner, path = spec.split(":", 1)
        corners.append((corner, read_arrivals(path)))
    with open(need(arguments.pairs, "cross-ratio pairs")) as stream:
        pairs = list(csv.DictReader(stream, delimiter="\t"))
    if not pairs or any(None in pair.values() for pair in pairs):
        raise CannotRun(f"{arguments.pairs} holds no pair or an unparsed row")

    groups = {}
    macro_pairs, select_pairs = set(), set()
    rows = []
    for pair in pairs:
        launch, capture = pair["launch"], pair["capture"]
        # A clock gate's enable is captured at the gate's own clock pin, which lies ahead of the
        # registers behind it by design; its check is the gate's setup and hold, which sign-off
        # times, so its skew is listed apart and not held to the registers' limits.
        if capture in GATES:
            relation = "gating"
        else:
            relation = "within" if owner(launch) == owner(capture) else "across"
        skews = []
        for corner, arrivals in corners:
            if launch not in arrivals or capture not in arrivals:
                missing = launch if launch not in arrivals else capture
                raise CannotRun(f"no {corner} clock arrival at {missing}")
            skew = arrivals[capture] - arrivals[launch]
            skews.append(skew)
            key = (corner, relation, ratio(pair["launch_clock"]), ratio(pair["capture_clock"]))
            count, worst = groups.get(key, (0, None))
            if worst is None or abs(skew) > abs(worst[0]):
                worst = (skew, launch, capture)
            groups[key] = (count + 1, worst)
        rows.append("\t".join([launch, pair["launch_clock"], capture, pair["capture_clock"], relation,
                               *[f"{skew:.1f}" for skew in skews]]))
        if relation == "gating":
            continue
        for side, other in ((launch, capture), (capture, launch)):
            if "u_macro/" in side and owner(other) in PARTITIONS:
                macro_pairs.add((owner(other), side == launch))
            elif select_of(side) and owner(other) == f"u_port{select_of(side)}":
                select_pairs.add((owner(other), side == launch))
    missing = [f"{partition} {'from' if read else 'to'} the macros" for partition in PARTITIONS
               for read in (True, False) if (partition, read) not in macro_pairs]
    if arguments.banks > 1:
        missing += [f"{partition} {'from' if read else 'to'} its bank-select register" for partition in PARTITIONS
                    for read in (True, False) if (partition, read) not in select_pairs]
    if missing:
        raise CannotRun(f"no cross-ratio pair found for {', '.join(missing)}")
    header = ["launch", "launch_clock", "capture", "capture_clock", "relation", *[f"skew_{corner}_ps" for corner, _ in corners]]
    with open(arguments.handoff, "w") as handoff:
        handoff.write("\n".join(["\t".join(header), *rows]) + "\n")
    for (corner, relation, launch, capture), (count, (skew, start, end)) in sorted(groups.items()):
        if relation == "gating":
            table.note(f"{corner} gating {launch} to {capture} ({count} pairs), not judged: {skew:.1f} ps, {start} to {end}")
            continue
        limit = LIMITS[relation]
        table.add(f"{corner} {relation} {launch} to {capture} ({count} pairs)", f"{skew:.1f}", f"|skew| <= {limit:.0f}",
                  abs(skew) <= limit, "ps")
        if abs(skew) > limit:
            table.note(f"{corner} {relation} {launch} to {capture}: {start} to {end}")
    table.note(f"{len(pairs)} pairs, each with its skew, in {arguments.handoff}")


run("cross_ratio_skew", arguments.report, body)
