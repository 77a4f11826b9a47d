#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Workload power and SLVT cells of a top's own cells, by group, from a sign-off run's power folder.")
parser.add_argument("runs", nargs="+", help="LABEL:DIR, the sign-off folder of a top (build/signoff/NAME)")
parser.add_argument("--stage", action="append", default=[], help="NAME:DEF, a stage of the first run's layout, whose SLVT cells are counted by group")
arguments = parser.parse_args()

BUFFER = re.compile(r"^(BUFx|INVx|HB\dxp)")
HOLD = re.compile(r"^HB\dxp")
BANK = re.compile(r"\.g_bank\[(\d+)\]\.")
MACRO_WRITE = {"wdata_in", "waddr_in", "wen_in", "wmask_in"}
MACRO_READ = {"raddr_in", "ren_in"}
MACRO_CLOCK = {"wclk", "rclk"}
FLOP_SCAN = {"SI", "SE"}

GROUPS = [
    ("clock, macros", "clock tree cells whose sinks are macro clock pins only"),
    ("clock, registers", "clock tree cells whose sinks are the top's register clock pins only"),
    ("clock, partitions", "clock tree cells whose sinks are partition clock pins only"),
    ("clock, shared", "clock root, dividers and trunk cells with sinks of more than one kind"),
    ("bank 0 write data, address", "cells whose loads are bank 0 macro inputs only"),
    ("bank 1 write data, address", "cells whose loads are bank 1 macro inputs only"),
    ("both banks' write data, address", "cells whose loads include macro inputs of both banks"),
    ("bank 0 read data", "buffers fed by bank 0 read data alone"),
    ("bank 1 read data", "buffers fed by bank 1 read data alone"),
    ("read mux gates", "the gates of the read data cone that take both banks and the select"),
    ("read mux to partitions", "buffers between the read mux and the partitions"),
    ("bank-select fan-out", "buffers fed by the bank-select registers"),
    ("pass-through", "lt_pipe registers and the cells between them and the lt ports"),
    ("registers", "the top's other registers"),
    ("die inputs", "buffers between die input ports and the partitions"),
    ("die outputs", "buffers between the partitions and die output ports"),
    ("PCS outputs, far inputs", "buffers between the partitions and the PCS and far ports"),
    ("configuration, status", "buffers between the crossing block and the partitions' cfg and sts pins"),
    ("scan", "cells whose loads are scan inputs only"),
    ("rest", "register block, crossings, resets and the rest"),
]


def plain(name):
    return name.replace("\\", "")


def read_directions(paths):
    directions = {}
    token = re.compile(r'\b(cell|pin|bus|pg_pin)\s*\(\s*"?([^")]+?)"?\s*\)|\bdirection\s*:\s*(\w+)')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                for match in token.finditer(line):
                    kind, name, direction = match.groups()
                    if kind == "cell":
                        cell, pin = name, None
                        directions.setdefault(cell, {})
                    elif kind in ("pin", "bus"):
                        pin = name.split("[")[0]
                    elif kind == "pg_pin":
                        pin = None
                    elif direction and cell and pin:
                        directions[cell].setdefault(pin, direction)
    return directions


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    ports = {}
    instances = {}
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|\S")
    for statement in body.split(";"):
        words = token.findall(statement)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            if words[1] == "[":
                high, low, name = int(words[2]), int(words[4]), words[6]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = words[0]
            else:
                ports[words[1]] = words[0]
            continue
        if words[0] == "wire" or len(words) < 3 or words[2] != "(":
            continue
        cell, name = words[0], plain(words[1])
        pins = {}
        position = 3
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                depth, nets, position = 0, [], position + 2
                while True:
                    word = words[position]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif word not in ("{", "}", ","):
                        nets.append(plain(word))
                    position += 1
                pins[pin] = nets
            position += 1
        instances[name] = (cell, pins)
    return ports, instances


def read_groups(path):
    clock, sequential = set(), set()
    for line in Path(path).read_text().splitlines():
        words = line.split(" ", 2)
        if words[0] == "GROUP" and words[1] == "clock":
            clock.add(words[2])
        elif words[0] == "GROUP" and words[1] == "sequential":
            sequential.add(words[2])
    return clock, sequential


def read_power(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (float(internal), float(switching), float(leakage), float(total))
    return power


def read_masters(path):
    masters = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                masters[plain(words[1])] = words[2]
    return masters


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


class Top:
    def __init__(self, folder):
        folder = Path(folder)
        libraries = re.search(r"set ::so::libs \[list (.*)\]", (folder / "power/power.tcl").read_text()).group(1)
        self.directions = read_directions(re.findall(r'"([^"]+)"', libraries))
        self.ports, self.instances = read_netlist(folder / "layout/final.v")
        self.clock, self.sequential = read_groups(folder / "power/clocks.log")
        self.power = read_power(folder / "power/instances.tsv")
        self.activity = read_activity(folder / "activity/activity.tcl")

        # connectivity
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                direction = self.directions.get(cell, {}).get(pin)
                if direction is None:
                    sys.exit(f"no direction for {cell}/{pin}")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.roots = {}
        self.sinks = {}

    def kind(self, name):
        cell = self.instances[name][0]
        if cell.startswith("fakeregfile"):
            return "macro"
        if cell.startswith("cpb_port"):
            return "partition"
        if name in self.clock:
            return "clock"
        if name in self.sequential:
            return "register"
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            return "physical"
        if BUFFER.match(cell):
            return "buffer"
        return "logic"

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if self.directions[cell][pin] == "output" for net in nets]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if self.directions[cell][pin] != "output" for net in nets]

    def root(self, net):
        """The first driver of a net that is no buffer, through buffers."""
        if net not in self.roots:
            source = self.driver.get(net, ("none", net))
            if source[0] not in ("port", "none") and self.kind(source[0]) == "buffer":
                self.roots[net] = self.root(self.inputs(source[0])[0])
            else:
                self.roots[net] = source
        return self.roots[net]

    def sink_pins(self, net):
        """The loads of a net that are no buffers, through buffers."""
        if net not in self.sinks:
            found = []
            for load in self.loads.get(net, []):
                if load[0] != "port" and self.kind(load[0]) == "buffer":
                    for output in self.outputs(load[0]):
                        found.extend(self.sink_pins(output))
                else:
                    found.append(load)
            self.sinks[net] = found
        return self.sinks[net]

    def cone(self, start, forward, through):
        """Instances reached from nets through instances of the given kinds, both ways."""
        seen, work = set(), list(start)
        while work:
            net = work.pop()
            if forward:
                steps = [load[0] for load in self.loads.get(net, []) if load[0] != "port"]
            else:
                source = self.driver.get(net)
                steps = [source[0]] if source and source[0] != "port" else []
            for name in steps:
                if name in seen or self.kind(name) not in through:
                    continue
                seen.add(name)
                work.extend(self.outputs(name) if forward else self.inputs(name))
        return seen

    def banks(self, name, cone, memo):
        """Banks whose macro inputs an instance of the write cone reaches."""
        if name not in memo:
            memo[name] = set()
            found = set()
            for net in self.outputs(name):
                for load, pin in self.sink_pins(net):
                    if load != "port" and self.kind(load) == "macro":
                        match = BANK.search(load)
                        found.add(int(match.group(1)) if match else 0)
                    elif load in cone:
                        found |= self.banks(load, cone, memo)
            memo[name] = found
        return memo[name]

    def scan(self, name, pin):
        if name == "port":
            return pin.startswith("scan_out")
        if self.kind(name) == "partition":
            return pin.startswith("scan_") or pin == "tck"
        return pin in FLOP_SCAN

    def settings(self, point):
        return point[0] not in ("port", "none") and self.kind(point[0]) == "partition" and point[1].startswith(("cfg_", "sts_"))

    def crosses(self, starts, ends):
        """A path between a top port and a partition, scan ports aside."""
        def port(point):
            return point[0] == "port" and not point[1].startswith(("scan_", "lt_", "tck"))

        def partition(point):
            return point[0] not in ("port", "none") and self.kind(point[0]) == "partition"

        return (any(map(port, starts)) and any(map(partition, ends))) or (any(map(partition, starts)) and any(map(port, ends)))

    def clock_sinks(self, name, memo):
        if name not in memo:
            memo[name] = set()
            kinds = set()
            for net in self.outputs(name):
                for load, pin in self.loads.get(net, []):
                    if load == "port":
                        kinds.add("port")
                    elif load in self.clock and self.kind(load) == "clock":
                        kinds |= self.clock_sinks(load, memo)
                    elif self.kind(load) == "macro" and pin in MACRO_CLOCK:
                        kinds.add("macros")
                    elif self.kind(load) == "partition":
                        kinds.add("partitions")
                    elif self.kind(load) in ("register", "clock"):
                        kinds.add("registers")
                    else:
                        kinds.add("logic")
            memo[name] = kinds
        return memo[name]

    def classify(self):
        group = {}
        memo = {}
        bank_memo = {}
        lt_registers = {name for name in self.instances if name.startswith("u_lt_pipe.")}
        select = {name for name in self.instances if ".bank_q" in name}
        macros = [name for name in self.instances if self.kind(name) == "macro"]

        # macro input cones
        macro_inputs = [net for macro in macros for pin, nets in self.instances[macro][1].items()
                        if pin in MACRO_WRITE | MACRO_READ for net in nets]
        write_cone = self.cone(macro_inputs, False, {"buffer", "logic"})
        read_data = [net for macro in macros for net in self.instances[macro][1]["rdata_out"]]
        read_cone = self.cone(read_data, True, {"buffer", "logic"})
        select_cone = self.cone([net for name in select for net in self.outputs(name)], True, {"buffer"})

        # pass-through cone
        lt_starts = [port for port in self.ports if port.startswith("lt_in[")]
        lt_starts += [net for name in lt_registers for net in self.outputs(name)]
        lt_ends = [port for port in self.ports if port.startswith("lt_out[")]
        lt_ends += [self.instances[name][1]["D"][0] for name in lt_registers]
        lt_cone = self.cone(lt_starts, True, {"buffer", "logic"}) & self.cone(lt_ends, False, {"buffer", "logic"})

        for name, (cell, pins) in self.instances.items():
            kind = self.kind(name)
            if kind in ("macro", "partition", "physical"):
                continue
            if kind == "clock":
                sinks = self.clock_sinks(name, memo) - {"logic"}
                group[name] = f"clock, {sinks.pop()}" if len(sinks) == 1 and sinks <= {"macros", "registers", "partitions"} else "clock, shared"
            elif name in lt_registers or name in lt_cone:
                group[name] = "pass-through"
            elif kind == "register":
                group[name] = "registers"
            elif name in write_cone:
                banks = set(self.banks(name, write_cone, bank_memo))
                group[name] = f"bank {banks.pop()} write data, address" if len(banks) == 1 else "both banks' write data, address"
            elif name in read_cone:
                source = self.root(self.inputs(name)[0])
                match = BANK.search(source[0])
                if kind == "buffer" and self.kind(source[0]) == "macro":
                    group[name] = f"bank {int(match.group(1)) if match else 0} read data"
                else:
                    group[name] = "read mux to partitions" if kind == "buffer" else "read mux gates"
            elif name in select_cone:
                group[name] = "bank-select fan-out"
            else:
                ends = {load for net in self.outputs(name) for load in self.sink_pins(net)}
                starts = {self.root(net) for net in self.inputs(name)}
                if ends and all(self.scan(end, pin) for end, pin in ends):
                    group[name] = "scan"
                elif kind == "buffer" and self.crosses(starts, ends):
                    ports = [point[1] for point in starts | ends if point[0] == "port"]
                    if any(port.startswith(("pcs", "far")) for port in ports):
                        group[name] = "PCS outputs, far inputs"
                    else:
                        group[name] = "die inputs" if any(point[0] == "port" for point in starts) else "die outputs"
                elif kind == "buffer" and any(self.settings(point) for point in starts | ends):
                    group[name] = "configuration, status"
                else:
                    group[name] = "rest"
        return group

    def toggles(self, macro_pin):
        """Mean transitions per second of macro input pins by bank and pin."""
        figures = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if not cell.startswith("fakeregfile"):
                continue
            match = BANK.search(name)
            bank = int(match.group(1)) if match else 0
            for pin in macro_pin:
                width = len(pins[pin])
                for bit in range(width):
                    key = f"{name}.{pin}[{bit}]" if width > 1 else f"{name}.{pin}"
                    if key in self.activity:
                        figures[(bank, pin)].append(self.activity[key])
        return {key: (sum(rate for rate, _ in values) / len(values), sum(duty for _, duty in values) / len(values), len(values))
                for key, values in figures.items()}


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


tops = []
for spec in arguments.runs:
    label, _, folder = spec.partition(":")
    top = Top(folder)
    tops.append((label, top, top.classify()))

print(list_table("Groups of the top's own cells (scripts/top_power_groups.py)", ["group", "formed from"], [list(item) for item in GROUPS]))
print()

# power by group
rows = []
totals = {label: [0, 0.0] for label, _, _ in tops}
for name, _ in GROUPS:
    row = [name]
    for label, top, group in tops:
        members = [instance for instance, member in group.items() if member == name]
        figure = sum(top.power[instance][3] for instance in members)
        row += [f"{len(members):,}", milliwatts(figure)]
        totals[label][0] += len(members)
        totals[label][1] += figure
    if len(tops) == 2:
        row.append(f"{float(row[2]) - float(row[4]):+.3f}")
    rows.append(row)
row = ["top's own cells"]
for label, _, _ in tops:
    row += [f"{totals[label][0]:,}", milliwatts(totals[label][1])]
if len(tops) == 2:
    row.append(f"{float(row[2]) - float(row[4]):+.3f}")
rows.append(row)
for label, top, _ in tops:
    reported = sum(top.power[instance][3] for instance, (cell, _) in top.instances.items()
                   if not cell.startswith(("fakeregfile", "cpb_port")))
    if abs(reported - totals[label][1]) > 1e-9:
        sys.exit(f"{label}: groups sum to {totals[label][1]} W, the report's cells to {reported} W")
header = ["group"]
for label, _, _ in tops:
    header += [f"{label} cells", f"{label} mW"]
if len(tops) == 2:
    header.append("change mW")
print(list_table("Workload power of the top's own cells by group (scripts/top_power_groups.py)", header, rows))
print()

# macros
rows = []
for label, top, _ in tops:
    macros = [instance for instance, (cell, _) in top.instances.items() if cell.startswith("fakeregfile")]
    figures = [sum(top.power[instance][column] for instance in macros) for column in range(4)]
    rows.append([label, str(len(macros)), milliwatts(figures[0]), milliwatts(figures[1]), milliwatts(figures[2]), milliwatts(figures[3])])
print(list_table("Macros as the timer reads their Liberty model (scripts/top_power_groups.py)",
                 ["top", "macros", "internal mW", "switching mW", "leakage mW", "total mW"], rows))
print()

# macro input activity
rows = []
for label, top, _ in tops:
    figures = top.toggles(["wdata_in", "wen_in", "ren_in"])
    for (bank, pin), (rate, duty, count) in sorted(figures.items()):
        rows.append([label, str(bank), pin, str(count), f"{rate / 1e6:.1f}", f"{duty:.3f}"])
print(list_table("Activity at the macro inputs (scripts/top_power_groups.py)",
                 ["top", "bank", "pin", "pins", "transitions per us", "time high"], rows))
print()

# threshold voltages
rows = []
for label, top, group in tops:
    for flavour, suffix in (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R")):
        members = [instance for instance in group if top.instances[instance][0].endswith(suffix)]
        rows.append([label, flavour, f"{len(members):,}",
                     milliwatts(sum(top.power[instance][2] for instance in members)),
                     milliwatts(sum(top.power[instance][3] for instance in members))])
print(list_table("The top's own cells by threshold voltage (scripts/top_power_groups.py)",
                 ["top", "cells", "count", "leakage mW", "total mW"], rows))
print()

# SLVT cells by group
rows = []
for name, _ in GROUPS:
    row = [name]
    for label, top, group in tops:
        members = [instance for instance, member in group.items() if member == name]
        slvt = [instance for instance in members if top.instances[instance][0].endswith("_SL")]
        row += [f"{len(slvt):,}", f"{len(members):,}"]
    rows.append(row)
header = ["group"]
for label, _, _ in tops:
    header += [f"{label} SLVT", f"{label} cells"]
print(list_table("SLVT cells of the top by group (scripts/top_power_groups.py)", header, rows))
print()

# bank buses by kind
rows = []
for label, top, group in tops:
    for name, _ in GROUPS:
        if "bank" not in name or "select" in name:
            continue
        kinds = collections.Counter()
        for instance, member in group.items():
            if member == name:
                cell = top.instances[instance][0]
                kinds["hold" if HOLD.match(cell) else "buffer" if BUFFER.match(cell) else "tie" if cell.startswith("TIE") else "logic"] += 1
        if sum(kinds.values()):
            rows.append([label, name] + [f"{kinds[kind]:,}" for kind in ("buffer", "hold", "logic", "tie")])
print(list_table("Cells of the bank buses by kind (scripts/top_power_groups.py)",
                 ["top", "group", "repeaters", "hold buffers", "logic", "ties"], rows))

# SLVT cells by group at each stage, among the cells of the final layout
if arguments.stage:
    label, top, group = tops[0]
    stages = [(name, read_masters(path)) for name, _, path in (spec.partition(":") for spec in arguments.stage)]
    rows = []
    for name, _ in GROUPS:
        members = [instance for instance, member in group.items() if member == name]
        rows.append([name] + [f"{sum(masters.get(instance, '').endswith('_SL') for instance in members):,}" for _, masters in stages])
    rows.append(["top's own cells"] + [f"{sum(masters.get(instance, '').endswith('_SL') for instance in group):,}" for _, masters in stages])
    print()
    print(list_table(f"SLVT cells of the {label} top's final cells at each stage (scripts/top_power_groups.py)",
                     ["group"] + [name for name, _ in stages], rows))

