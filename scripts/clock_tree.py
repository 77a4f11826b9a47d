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
parser.add_argument("--trunk", type=float, default=155.0, help="the plan's trunk budget, ps")
parser.add_argument("--port-insertion", type=float, nargs=2, default=[440.0, 560.0], metavar=("ROOT", "DIVIDED"),
                    help="the plan's share of the partition's tree for CK_ROOT and for CK_D2 and CK_D4, ps")
parser.add_argument("--banks", type=int, default=1, help="banks of each buffer; two or more have bank-select registers")
arguments = parser.parse_args()

# insertion from the level's own clock pin, in ps: the specification's limits from the die pin, and the
# plan's share of them for each partition's tree behind the trunk
DIE_INSERTION = {"CK_ROOT": 595.0, "CK_D2": 714.0, "CK_D4": 714.0}
PARTITION_INSERTION = {"CK_ROOT": arguments.port_insertion[0], "CK_D2": arguments.port_insertion[1], "CK_D4": arguments.port_insertion[1]}
TRUNK = arguments.trunk
LEVEL_SKEW = 80.0
HIERARCHY_SKEW = 100.0

# The top's CK_D2 tree clocks the macros about 60 ps ahead of the partitions' CK_D2 flops. Under 40 ps
# the macro inputs need rows of hold buffers again, and over 80 ps the write path loses more setup
# than the plan allows while the pair skew nears the 100 ps limit.
MACRO_LEAD = (40.0, 80.0)

# The bank-select registers switch the read mux for the partitions' capture edge, so they take the
# partitions' CK_D2 timing. At the macros' lead their output would change inside the capture's hold
# window, so their mean must stay under the least macro lead.
SELECT_LEAD = MACRO_LEAD[0]

PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]


def read(path):
    sinks, ports, blocks, unclocked, selects = {}, {}, {}, [], []
    with open(need(path, "clock arrivals")) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if None in row.values() or row["kind"] not in ("flop", "macro", "block", "port", "gate"):
                raise CannotRun(f"{path}: unparsed row {row}")
            arrival = float(row["arrival_ps"])
            if row["kind"] == "gate":
                # a clock gate's own clock pin lies inside the tree and is no sink
                continue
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
                # registers of the top on the macros' own CK_D2, which only the bank selects use
                if row["kind"] == "flop" and row["owner"] == "top" and "CK_D2" in row["clocks"].split(","):
                    selects.append((arrival, row["pin"]))
    if "ck_root" not in ports:
        raise CannotRun(f"{path} gives no arrival at the clock pin ck_root")
    return sinks, ports["ck_root"], blocks, unclocked, selects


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
        sinks, origin, blocks, unclocked, selects = read(path)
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
            if arguments.banks > 1:
                select_rows(table, selects, flops)
            elif selects:
                raise CannotRun(f"flat: a buffer of one bank has registers on the macros' CK_D2, such as {selects[0][1]}")


def select_rows(table, selects, flops):
    if not selects:
        raise CannotRun("flat: no register of the top is on the macros' CK_D2, so the buffers have no bank selects")
    buffers = sorted({re.match(r"(u_buffer\d+)[./]", pin).group(1) for _, pin in selects if re.match(r"u_buffer\d+[./]", pin)})
    table.add("flat buffers with bank-select registers", " ".join(buffers), "u_buffer0 to u_buffer3",
              buffers == ["u_buffer0", "u_buffer1", "u_buffer2", "u_buffer3"])
    lead = statistics.mean(flops) - statistics.mean(arrival for arrival, _ in selects)
    table.add(f"flat bank-select lead on partition CK_D2 flops (means, {len(selects)} registers)", f"{lead:.1f}",
              f"< {SELECT_LEAD:.0f}", lead < SELECT_LEAD, "ps")
    earliest = min(selects)
    table.note(f"flat bank select: earliest {earliest[1]} {earliest[0]:.1f} ps")


run("clock_tree", arguments.report, body)
