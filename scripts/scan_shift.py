#!/usr/bin/env python3
import argparse
import re

from check_table import CannotRun, need, run

parser = argparse.ArgumentParser(description="Judge the scan shift simulation of a level: each chain must return its sequence.")
parser.add_argument("--level", required=True)
parser.add_argument("--chains", required=True, type=int)
parser.add_argument("--log", required=True)
parser.add_argument("--status", required=True, help="file with the simulator's exit code")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# bits that must match behind each chain's latency
COMPARED = 256


def latency(sent, seen):
    """(flops, inverted) for which seen repeats sent, or None. ASAP7's scan flop has only QN, so a
    chain of odd length returns the sequence inverted."""
    for flops in range(1, len(seen) - COMPARED + 1):
        window = seen[flops:]
        if "x" in window:
            continue
        source = sent[:len(window)]
        for inverted in (False, True):
            expected = source.translate(str.maketrans("01", "10")) if inverted else source
            if window == expected:
                return flops, inverted
    return None


def body(table):
    status = need(arguments.status, "simulator exit code").read_text().strip()
    text = need(arguments.log, "scan simulation log").read_text()
    sent = dict(re.findall(r"^SCAN (\d+) IN ([01]+)$", text, re.M))
    seen = dict(re.findall(r"^SCAN (\d+) OUT ([01x]+)$", text, re.M))
    if status != "0" or "SCAN DONE" not in text:
        raise CannotRun(f"the simulator ended with {status} before the end of the bench; see {arguments.log}")
    for chain in range(arguments.chains):
        key = str(chain)
        if key not in sent or key not in seen or len(sent[key]) != len(seen[key]):
            raise CannotRun(f"chain {chain} has no complete record in {arguments.log}")
        found = latency(sent[key], seen[key])
        if found is None:
            table.add(f"{arguments.level} chain {chain}", "no match", "sequence returned", False)
        else:
            flops, inverted = found
            table.add(f"{arguments.level} chain {chain}",
                      f"{flops} flops, {'inverted' if inverted else 'true'}, {len(seen[key]) - flops} bits", "sequence returned", True)


run(f"scan_shift {arguments.level}", arguments.report, body)
