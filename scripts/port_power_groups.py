#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Workload power of a port partition by register group, and how often each group loads, from a sign-off run's folder.")
parser.add_argument("folder", help="the sign-off folder of a partition (build/signoff/NAME)")
arguments = parser.parse_args()

REPEATER = re.compile(r"^(BUFx|HB\dxp|INVx)")
FUNCTION = re.compile(r"^[A-Za-z0-9_ ()!*+]+$")
REGISTER = re.compile(r"^(.*?)((?:\[\d+\])*)\$")
NOMINAL = {"CK_ROOT": 2.25e9, "CK_D2": 1.125e9, "CK_D4": 0.5625e9}
NUMBER = re.compile(r"^[-+]?\d+(\.\d*)?([eE][-+]?\d+)?$")
WIDE = 16


def fail(message):
    sys.exit(f"port_power_groups: {message}")


def lines(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    return Path(path).read_text().splitlines()


def read_cells(paths):
    cells = {}
    token = re.compile(r'\b(cell|pin|bus|pg_pin)\s*\(\s*"?([^")]+?)"?\s*\)|\b(direction|function)\s*:\s*"?([^";]+)"?')
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing {path}")
        cell = pin = None
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as text:
            for match in token.finditer(text.read()):
                kind, name, attribute, value = match.groups()
                if kind == "cell":
                    cell, pin = name, None
                    cells.setdefault(cell, {})
                elif kind:
                    pin = name if kind in ("pin", "bus") else None
                elif cell and pin:
                    cells[cell].setdefault(pin, {}).setdefault(attribute, value.strip())
    return cells


def read_netlist(path):
    instances = {}
    for cell, name, body in re.findall(r"^ (\w+) (\\\S+|\S+) +\(([^;]*)\);", "\n".join(lines(path)), re.M):
        pins = re.findall(r"\.(\w+)\(([^()]*)\)", body)
        instances[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\") for pin, net in pins})
    return instances


def read_power(path):
    power = {}
    rows = lines(path)
    if not rows or rows[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path}: unexpected header")
    for number, line in enumerate(rows[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or not all(NUMBER.match(field) for field in fields[2:]):
            fail(f"{path}:{number}: unparsed line")
        power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(lines(path), 1):
        if line.startswith("foreach {objects setter}"):
            return activity
        match = pattern.match(line)
        if not match or not NUMBER.match(match.group(2)) or not NUMBER.match(match.group(3)):
            fail(f"{path}:{number}: unparsed line")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    fail(f"{path}: the closing loop is missing, so the file is cut short")


folder = Path(arguments.folder)
libraries = re.search(r"set ::so::libs \[list (.*)\]", "\n".join(lines(folder / "power/power.tcl")))
cells = read_cells(re.findall(r'"([^"]+)"', libraries.group(1)))
instances = read_netlist(folder / "layout/final.v")
power = read_power(folder / "power/instances.tsv")
activity = read_activity(folder / "activity/activity.tcl")
report = json.loads("\n".join(lines(folder / "report.json")))["figures"]
sequential, clock_cells = set(), set()
for line in lines(folder / "power/clocks.log"):
    words = line.split(" ", 2)
    if words[0] == "GROUP":
        (sequential if words[1] == "sequential" else clock_cells).add(words[2])
clock_cells -= sequential
if not sequential or not clock_cells:
    fail("clocks.log lists no registers or no clock cells")
physical = set(power) - set(instances)
if set(instances) - set(power) or any(not power[name][0].startswith(("FILLER", "TAPCELL", "DECAP")) or power[name][4] for name in physical):
    fail("instances.tsv and final.v hold different cells, beyond fill and tap cells without power")

# connectivity
driver = {}
loads = collections.defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        direction = cells.get(cell, {}).get(pin, {}).get("direction")
        if direction is None:
            fail(f"no direction for {cell}/{pin}")
        if direction == "output":
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def resolve(net):
    """The net behind buffers and inverters, and whether it arrives inverted."""
    parity = 0
    while net in driver and REPEATER.match(instances[driver[net][0]][0]):
        parity ^= instances[driver[net][0]][0].startswith("INV")
        net = instances[driver[net][0]][1]["A"]
    return net, parity


def inputs(name):
    cell, pins = instances[name]
    return {pin: net for pin, net in pins.items() if cells[cell][pin]["direction"] != "output"}


def pin_activity(name, pin):
    if f"{name}.{pin}" not in activity:
        fail(f"no activity for {name}.{pin}")
    return activity[f"{name}.{pin}"]


def evaluator(cell, output):
    function = cells[cell][output].get("function", "")
    if not FUNCTION.match(function):
        return None
    return eval("lambda v: " + re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", function).replace("!", " not ").replace("*", " and ").replace("+", " or "))


def unate(cell, output, pin):
    """0 where the output follows the pin, 1 where it follows the pin's inverse, None otherwise."""
    expression = evaluator(cell, output)
    others = [name for name, figures in cells[cell].items() if figures.get("direction") == "input" and name != pin]
    states = [dict(zip(others, bits)) for bits in itertools.product((0, 1), repeat=len(others))] if expression else []
    steps = {bool(expression({**state, pin: 1})) - bool(expression({**state, pin: 0})) for state in states} - {0}
    return {1: 0, -1: 1}.get(steps.pop()) if len(steps) == 1 else None


def feeds_back(name, qn):
    return name not in sequential and any(resolve(net)[0] == qn for net in inputs(name).values())


# feedback muxes
# The mux is looked for through buffers and inverters on D, then one gate further back, which
# finds it behind a synchronous reset gate.
def feedback_mux(flop):
    qn = instances[flop][1]["QN"]
    first, parity = resolve(instances[flop][1]["D"])
    if first not in driver or driver[first][0] in sequential:
        return None
    outer, output = driver[first]
    if feeds_back(outer, qn):
        return outer, output, parity, 1
    for pin, net in inputs(outer).items():
        root, inner = resolve(net)
        if root in driver and feeds_back(driver[root][0], qn):
            polarity = unate(instances[outer][0], output, pin)
            return *driver[root], None if polarity is None else parity ^ inner ^ polarity, 2
    return None


# resets are held at the value that they have most of the time
resets = {instances[flop][1]["QN"]: round(pin_activity(flop, "QN")[1]) for flop in sequential if "rst" in flop}
selects = {}


def hold_select(mux, output, qn, parity):
    """The input that, at one value, makes the mux pass the flop's own output to D, and that value."""
    cell = instances[mux][0]
    roots = {pin: resolve(net) for pin, net in inputs(mux).items()}
    variables = sorted({root for root, _ in roots.values()} - {qn} - set(resets))
    codes = {qn: -1, **{root: -2 - value for root, value in resets.items()}}
    shape = (cell, output, parity, tuple((pin, codes[root] if root in codes else variables.index(root), inverted)
                                         for pin, (root, inverted) in sorted(roots.items())))
    expression = evaluator(cell, output)
    if shape not in selects and expression:
        selects[shape] = None
        targets = {0, 1} if parity is None else {1 ^ parity}
        for index, value in itertools.product(range(len(variables)), (0, 1)):
            follows = set()
            for bits in itertools.product((0, 1), repeat=len(variables) + 1):
                known = {-1: bits[-1], -2: 0, -3: 1, index: value}
                state = {pin: (known[code] if code in known else bits[code]) ^ inverted for pin, code, inverted in shape[3]}
                follows.add(int(bool(expression(state))) ^ bits[-1])
            if len(follows) == 1 and follows <= targets:
                pin, _, inverted = next(entry for entry in shape[3] if entry[1] == index)
                selects[shape] = (pin, value ^ inverted)
                break
    return selects.get(shape)


muxes = {}
for flop in sorted(sequential):
    found = feedback_mux(flop)
    if found and found[0] not in muxes:
        mux, output, parity, depth = found
        muxes[mux] = (flop, depth, hold_select(mux, output, instances[flop][1]["QN"], parity))


# register groups
def group_of(flop):
    match = REGISTER.match(flop)
    if not match:
        return flop
    indices = re.findall(r"\[\d+\]", match.group(2))
    return match.group(1) + (indices[0] if len(indices) > 1 else "")


members = collections.defaultdict(list)
for flop in sorted(sequential):
    members[group_of(flop)].append(flop)
for name in [name for name in members if name.endswith("]") and len(members[name]) < WIDE]:
    members[re.sub(r"\[\d+\]$", "", name)].extend(members.pop(name))
group_of_flop = {flop: group for group, flops in members.items() for flop in flops}

# clock cells whose sinks are the flops of one group
served = {}


def sinks(name):
    if name not in served:
        served[name] = set()
        for pin, net in instances[name][1].items():
            for load, load_pin in loads.get(net, []) if cells[instances[name][0]][pin]["direction"] == "output" else []:
                served[name] |= sinks(load) if load in clock_cells else {group_of_flop[load] if load_pin == "CLK" else "logic"}
    return served[name]


own_clock = collections.defaultdict(list)
for name in clock_cells:
    if len(sinks(name)) == 1 and sinks(name) != {"logic"}:
        own_clock[next(iter(sinks(name)))].append(name)

# split of the total
kinds = ("registers", "clock tree", "feedback muxes", "other logic")
totals, counts = collections.Counter(), collections.Counter()
for name in instances:
    kind = kinds[0] if name in sequential else kinds[1] if name in clock_cells else kinds[2] if name in muxes else kinds[3]
    totals[kind] += power[name][4]
    counts[kind] += 1
total = sum(totals.values())
if abs(total * 1e3 - report["power_mw"]) > 1e-3 * report["power_mw"]:
    fail(f"the cells sum to {total * 1e3:.4f} mW, the sign-off report to {report['power_mw']:.4f} mW")


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def list_table(title, header, rows):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(text)


qns = {instances[flop][1]["QN"] for flop in sequential}
inverters = [name for name, (cell, pins) in instances.items() if cell.startswith("INV") and pins["A"] in qns and name not in clock_cells]
rows = [[kind, f"{counts[kind]:,}", milliwatts(totals[kind]), f"{100 * totals[kind] / total:.1f}"] for kind in kinds]
rows.append(["partition", f"{len(instances):,}", milliwatts(total), "100.0"])
print(list_table(f"Workload power of {folder.name} by kind of cell (scripts/port_power_groups.py)", ["cells", "count", "mW", "share %"], rows))
print()
print(f"{len(physical):,} fill and tap cells without power are not counted. The sign-off report gives {report['power_mw']:.3f} mW in all, "
      f"{report['sequential_power_mw']:.3f} mW sequential and {report['clock_power_mw']:.3f} mW clock network. "
      f"Of the {len(muxes):,} feedback muxes, {sum(entry[1] == 1 for entry in muxes.values()):,} drive D through buffers and inverters only "
      f"and {sum(entry[1] == 2 for entry in muxes.values()):,} through one more gate, and {sum(bool(entry[2]) for entry in muxes.values()):,} have a single select. "
      f"Other logic holds {milliwatts(sum(power[name][4] for name in inverters))} mW in the {len(inverters):,} inverters on a register's QN.")
print()


def clock_gate(flop):
    """The clock gate of single registers ahead of a flop's clock pin, through the tree's buffers."""
    net = instances[flop][1]["CLK"]
    while net in driver:
        name, _ = driver[net]
        cell = instances[name][0]
        if cell.startswith("ICG"):
            return None if "u_clock_ctrl" in name else name
        if not REPEATER.match(cell):
            return None
        net = instances[name][1]["A"]
    return None


# per group
def describe(flops):
    edges = {flop: pin_activity(flop, "CLK")[0] / 2 for flop in flops}
    gates = {clock_gate(flop) for flop in flops}
    if None not in gates:
        # registers behind clock gates: the gates' own clock gives the domain, and the share of
        # its edges that the gates pass is how often the registers load
        parent = {gate: pin_activity(gate, "CLK")[0] / 2 for gate in gates}
        passed = sum(edges.values()) / sum(parent[clock_gate(flop)] for flop in flops)
        clocks = sorted({min(NOMINAL, key=lambda name: abs(NOMINAL[name] - 2 * rate)) for rate in parent.values()})
        change = [pin_activity(flop, "QN")[0] / parent[clock_gate(flop)] for flop in flops]
        mine = [mux for mux, entry in muxes.items() if entry[0] in edges]
        figures = [sum(power[flop][4] for flop in flops), sum(power[mux][4] for mux in mine)]
        loading = [f"{passed:.3f}", f"edges passed by {len(gates)} clock gate{'s' if len(gates) > 1 else ''}", ""]
        return [", ".join(f"{clock} gated" for clock in clocks), str(len(flops))], figures, \
            loading + [f"{sum(change) / len(change):.3f}", f"{max(change):.3f}"]
    # a register behind a clock gate that never opened has no edge and no change
    change = [pin_activity(flop, "QN")[0] / edges[flop] if edges[flop] else 0.0 for flop in flops]
    mine = {mux: entry for mux, entry in muxes.items() if entry[0] in edges}
    enables, changes, roots = [], [], set()
    for mux, (flop, _, select) in mine.items():
        if select:
            rate, high = pin_activity(mux, select[0])
            enables.append(high if select[1] == 0 else 1 - high)
            changes.append(rate / edges[flop] if edges[flop] else 0.0)
            roots.add(resolve(instances[mux][1][select[0]])[0])
    if not mine:
        loading = ["1.000", "no feedback, loads every edge", ""]
    elif enables:
        method = f"mux select SP, {len(enables)} of {len(flops)} bits" + (f", highest of {len(roots)} selects" if len(roots) > 1 else "")
        loading = [f"{max(enables):.3f}", method, f"{max(changes):.2f}"]
    else:
        loading = ["", f"feedback on {len(mine)} bits, no single select", ""]
    clocks = sorted({min(NOMINAL, key=lambda name: abs(NOMINAL[name] - 2 * rate)) for rate in edges.values()})
    figures = [sum(power[flop][4] for flop in flops), sum(power[mux][4] for mux in mine)]
    return [", ".join(clocks), str(len(flops))], figures, loading + [f"{sum(change) / len(change):.3f}", f"{max(change):.3f}"]


wide = sorted((group for group in members if len(members[group]) >= WIDE), key=lambda group: -sum(power[flop][4] for flop in members[group]))
narrow = [group for group in members if group not in wide]
rows = []
sums = [0.0, 0.0, 0.0]
for label, groups in [(group, [group]) for group in wide] + [("other registers", narrow)]:
    head, figures, loading = describe([flop for group in groups for flop in members[group]])
    buffers = [name for group in groups for name in own_clock.get(group, [])]
    figures.append(sum(power[name][4] for name in buffers))
    if len(groups) > 1:
        loading[:3] = ["", f"{len(groups)} groups under {WIDE} bits", ""]
    sums = [before + figure for before, figure in zip(sums, figures)]
    rows.append([label, *head, *map(milliwatts, figures[:2]), f"{milliwatts(figures[2])} ({len(buffers)})", milliwatts(sum(figures)), *loading])
for figure, kind in zip(sums, ("registers", "feedback muxes")):
    if abs(figure - totals[kind]) > 1e-3 * totals[kind]:
        fail(f"the groups' {kind} sum to {figure * 1e3:.4f} mW against {totals[kind] * 1e3:.4f} mW")
rows.append(["all registers", "", str(len(sequential)), milliwatts(sums[0]), milliwatts(sums[1]),
             f"{milliwatts(sums[2])} ({sum(map(len, own_clock.values()))})", milliwatts(sum(sums)), "", "", "", "", ""])
print(list_table(f"Register groups of {folder.name} (scripts/port_power_groups.py)",
                 ["group", "clock", "bits", "flops mW", "muxes mW", "own clock buffers mW (cells)", "sum mW", "enable high, fraction of edges",
                  "enable from", "select changes per edge", "bits change per edge, mean", "bits change per edge, max"], rows))
