#!/usr/bin/env python3
import argparse
import csv
import re
import statistics

from check_table import CannotRun, need, run

parser = argparse.ArgumentParser(description="Judge clock insertion, skew and trunk delay at both levels and flat.")
parser.add_argument("--port", required=True, help="arrivals of the partition alone")
parser.add_argument("--top", required=True, help="arrivals of the top with the partition's views")
parser.add_argument("--flat", required=True, help="arrivals of both levels linked flat")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# insertion from the level's own clock pin, in ps: the specification's limits from the die pin, and the
# plan's share of them for each partition's tree behind a trunk of at most 155 ps
DIE_INSERTION = {"CK_ROOT": 595.0, "CK_D2": 714.0, "CK_D4": 714.0}
PARTITION_INSERTION = {"CK_ROOT": 440.0, "CK_D2": 560.0, "CK_D4": 560.0}
TRUNK = 155.0
LEVEL_SKEW = 80.0
HIERARCHY_SKEW = 100.0

# The top's CK_D2 tree clocks the macros about 60 ps ahead of the partitions' CK_D2 flops. Under 40 ps
# the macro inputs need rows of hold buffers again, and over 80 ps the write path loses more setup
# than the plan allows while the pair skew nears the 100 ps limit.
MACRO_LEAD = (40.0, 80.0)

PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]


def read(path):
    sinks, ports, blocks, unclocked = {}, {}, {}, []
    with open(need(path, "clock arrivals")) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if None in row.values() or row["kind"] not in ("flop", "macro", "block", "port"):
                raise CannotRun(f"{path}: unparsed row {row}")
            arrival = float(row["arrival_ps"])
            if row["kind"] == "port":
                ports[row["pin"]] = arrival
            elif row["kind"] == "block":
                if row["pin"].endswith("/ck_root"):
                    blocks[row["owner"]] = arrival
            elif not row["clocks"]:
                unclocked.append(row["pin"])
            else:
                for clock in row["clocks"].split(","):
                    domain = re.sub(r"_P\d+$", "", clock)
                    sinks.setdefault(domain, []).append((arrival, row["pin"], row["kind"], row["owner"]))
    if "ck_root" not in ports:
        raise CannotRun(f"{path} gives no arrival at the clock pin ck_root")
    return sinks, ports["ck_root"], blocks, unclocked


def domain_rows(table, level, sinks, origin, insertion, skew, domains):
    for domain in domains:
        if domain not in sinks:
            raise CannotRun(f"{level}: no register is clocked by {domain}")
        members = sinks[domain]
        latest = max(members)
        earliest = min(members)
        if domain in insertion:
            table.add(f"{level} insertion {domain}", f"{latest[0] - origin:.1f}", f"<= {insertion[domain]:.0f}",
                      latest[0] - origin <= insertion[domain], "ps")
        table.add(f"{level} skew {domain} ({len(members)} sinks)", f"{latest[0] - earliest[0]:.1f}", f"<= {skew:.0f}",
                  latest[0] - earliest[0] <= skew, "ps")
        table.note(f"{level} {domain}: earliest {earliest[1]} {earliest[0]:.1f} ps, latest {latest[1]} {latest[0]:.1f} ps")


def body(table):
    for level, path in (("cpb_port", arguments.port), ("cpb_top", arguments.top), ("flat", arguments.flat)):
        sinks, origin, blocks, unclocked = read(path)
        table.add(f"{level} registers without a clock", len(unclocked), "0", not unclocked)
        if level == "cpb_port":
            domain_rows(table, level, sinks, origin, PARTITION_INSERTION, LEVEL_SKEW, ["CK_ROOT", "CK_D2", "CK_D4"])
        elif level == "cpb_top":
            domain_rows(table, level, sinks, origin, DIE_INSERTION, LEVEL_SKEW, ["CK_ROOT", "CK_D2", "HCLK"])
            for partition in PARTITIONS:
                if partition not in blocks:
                    raise CannotRun(f"cpb_top: no arrival at {partition}/ck_root")
                trunk = blocks[partition] - origin
                table.add(f"cpb_top trunk to {partition}/ck_root", f"{trunk:.1f}", f"<= {TRUNK:.0f}", trunk <= TRUNK, "ps")
        else:
            domain_rows(table, level, sinks, origin, DIE_INSERTION, HIERARCHY_SKEW, ["CK_ROOT", "CK_D2", "CK_D4", "HCLK"])
            macros = [arrival for arrival, _, kind, _ in sinks["CK_D2"] if kind == "macro"]
            flops = [arrival for arrival, _, kind, owner in sinks["CK_D2"] if kind == "flop" and owner in PARTITIONS]
            if not macros or not flops:
                raise CannotRun("flat: CK_D2 reaches no macro or no partition flop")
            lead = statistics.mean(flops) - statistics.mean(macros)
            table.add("flat macro lead on partition CK_D2 flops (means)", f"{lead:.1f}",
                      f"{MACRO_LEAD[0]:.0f} to {MACRO_LEAD[1]:.0f}", MACRO_LEAD[0] <= lead <= MACRO_LEAD[1], "ps")


run("clock_tree", arguments.report, body)
