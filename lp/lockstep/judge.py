#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Judge the lockstep runs of one set and write its summary, a line a run.")
parser.add_argument("--set", required=True, type=Path, help="folder with runs.txt and a log and exit status a run")
parser.add_argument("--summary", required=True, type=Path)
parser.add_argument("--must-fail", action="store_true",
                    help="the power-recovered copy is broken: a run may only pass or stop at a mismatch, and one must stop")
parser.add_argument("--listed-miss", default="",
                    help="a bench failure that signoff/pending lists; a run that stops at it alone, with no mismatch, "
                         "counts as compared up to that stop")
arguments = parser.parse_args()

COMPARED = re.compile(r"^LOCKSTEP compared (\d+) samples of (\d+) output bits$", re.M)
MISMATCH = re.compile(r"LOCKSTEP MISMATCH at (\S+) ns on the falling edge of \w+: (\w+) is")


def judge(name, plusargs):
    log = arguments.set / f"{name}.log"
    status = arguments.set / f"{name}.log.status"
    if not log.is_file() or not status.is_file():
        return "FAIL", "no log or exit status"
    text = log.read_text(errors="replace")
    code = status.read_text().strip()
    test = re.search(r"\+test=(\S+)", plusargs).group(1)
    if not re.search(rf"^run {re.escape(test)} ", text, re.M):
        return "FAIL", f"the bench did not start {test} (exit {code})"
    compared = COMPARED.findall(text)
    if len(compared) != 1 or int(compared[0][0]) == 0 or int(compared[0][1]) == 0:
        return "FAIL", f"no count of compared samples (exit {code})"
    samples = f"{compared[0][0]} samples of {compared[0][1]} bits"
    mismatch = MISMATCH.search(text)
    if mismatch:
        if code == "0":
            return "FAIL", f"mismatch with exit 0, {samples}"
        return "FAIL", f"mismatch of {mismatch.group(2)} at {mismatch.group(1)} ns, {samples}"
    failures = re.findall(r"^BENCH FAIL at .*$", text, re.M)
    if code != "0" and arguments.listed_miss and failures and all(re.search(arguments.listed_miss, line) for line in failures):
        return "PASS", f"{samples}, equal until the bench stopped at its listed miss ({len(failures)} lines)"
    if code != "0":
        return "FAIL", f"exit {code}, {samples}"
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        return "FAIL", f"no BENCH PASS, {samples}"
    return "PASS", samples


runs = [line.split(" ", 1) for line in (arguments.set / "runs.txt").read_text().splitlines() if line.strip()]
if not runs or any(len(run) != 2 for run in runs):
    sys.exit(f"judge: {arguments.set}/runs.txt lists no runs or a run without plusargs")

lines = []
passed = 0
mismatched = 0
for name, plusargs in runs:
    verdict, detail = judge(name, plusargs)
    passed += verdict == "PASS"
    mismatched += detail.startswith("mismatch of")
    lines.append(f"{name:<36} {verdict} {detail}")
arguments.summary.write_text("\n".join(lines) + "\n")
print("\n".join(lines))

failed = len(runs) - passed
if arguments.must_fail:
    if mismatched == 0 or failed != mismatched:
        sys.exit(f"judge: the broken copy was not caught by mismatches alone: {mismatched} runs stopped at a mismatch, "
                 f"{failed - mismatched} failed otherwise")
    print(f"judge: the broken copy stopped {mismatched} of {len(runs)} runs at a mismatch")
elif failed:
    sys.exit(f"judge: {failed} of {len(runs)} runs failed")
else:
    print(f"judge: all {len(runs)} runs passed")
