#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(
    description="Write the edits that bring the changed logic of a resynthesized netlist into a routed netlist.")
parser.add_argument("--frozen-synth", required=True, help="netlist synthesized from the frozen RTL")
parser.add_argument("--patched-synth", required=True, help="netlist synthesized from the patched RTL")
parser.add_argument("--routed", required=True, help="netlist of the routed frozen layout")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give the cells' functions")
parser.add_argument("--registers", nargs=2, required=True, help="register records of the frozen and the patched synthesis")
parser.add_argument("--prefix", required=True, help="prefix of new instance and net names")
parser.add_argument("--scan-after", required=True, help="register that the new registers follow on its scan chain")
parser.add_argument("--scan-flop", required=True, help="master of the new registers")
parser.add_argument("--edits", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


class NetlistError(Exception):
    pass


def read_directions(paths):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs, inputs


def read_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell[:cell.index(")")].strip().strip('"')
            for pin, function in re.findall(r"pin\s*\((\w+)\)\s*\{[^{}]*?(?<!_)function\s*:\s*\"([^\"]+)\"", cell):
                functions.setdefault(base(name), {})[pin] = function
    return functions


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise NetlistError(f"cannot read the cell function {function}")
    return compile(expression.strip(), function, "eval")


# Names as the layout database keeps them: an escaped identifier keeps its brackets escaped, and a
# bit of a bus does not.
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text.strip("{}").split(",")]
    return [clean(text)]


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        name = clean(name)
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    cells = {}
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            bits = split_bits(net)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        cells[clean(name)] = (master, pins)
    if not cells:
        raise NetlistError(f"{path}: no cell instance read")
    return ports, cells


outputs, inputs = read_directions(arguments.lef)


def base(master):
    found = re.match(r"^(.*?)x(?:p\d+|\d+(?:p\d+)?)_ASAP7_75t_[A-Z]+$", master)
    return found.group(1) if found else master


def is_output(master, pin):
    return pin in outputs[master] or pin.split("[")[0] in outputs[master]


def is_register(master):
    return base(master).startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_boundary(master):
    return is_register(master) or base(master).startswith(("ICG", "fakeregfile")) or master == "cpb_port"


functions = read_functions(arguments.liberty)
compiled = {}


class Netlist:
    def __init__(self, path):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in outputs and master not in inputs:
                raise NetlistError(f"{path}: no LEF pins for {master} ({name})")
            for pin, net in pins.items():
                if net in ("1'b0", "1'b1", ""):
                    continue
                if is_output(master, pin):
                    if net in self.driver:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))



# Bit-parallel simulation from random register outputs and inputs: two nets that agree on every
# pattern are taken as the same function. Each block of patterns draws its bits with another
# density of ones, so that wide decoders of all-zero or all-one values are reached too. The
# equivalence proof of the finished layout checks the result.
BLOCK = 8192
DENSITIES = (1, 1, 2, -2, 3, -3, 5, -5)
PATTERNS = BLOCK * len(DENSITIES)
MASK = (1 << PATTERNS) - 1


def leaf_value(key):
    generator = random.Random(repr(key))
    value = 0
    for index, terms in enumerate(DENSITIES):
        bits = generator.getrandbits(BLOCK)
        for _ in range(abs(terms) - 1):
            bits = bits & generator.getrandbits(BLOCK) if terms > 0 else bits | generator.getrandbits(BLOCK)
        value |= bits << (index * BLOCK)
    return value


def simulate(netlist, net, values):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current in ("1'b0", "1'b1"):
            values[current] = MASK if current == "1'b1" else 0
            continue
        if current not in netlist.driver:
            values[current] = leaf_value(("input", current)) if netlist.ports.get(current) == "input" else 0
            continue
        name, pin = netlist.driver[current]
        master, pins = netlist.cells[name]
        kind = base(master)
        if is_boundary(master):
            values[current] = leaf_value(("instance", name, pin))
            continue
        if kind in ("TIELO", "TIEHI"):
            values[current] = MASK if kind == "TIEHI" else 0
            continue
        sources = {input_pin: input_net for input_pin, input_net in pins.items() if not is_output(master, input_pin)}
        pending = [input_net for input_net in sources.values() if input_net not in values]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        if (kind, pin) not in compiled:
            if pin not in functions.get(kind, {}):
                raise NetlistError(f"no function for {master} pin {pin}")
            compiled[(kind, pin)] = compile_function(functions[kind][pin])
        scope = {input_pin: values[input_net] for input_pin, input_net in sources.items()}
        values[current] = eval(compiled[(kind, pin)], {}, scope) & MASK
    return values[net]


def polarities(path):
    found = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 5 and not line.startswith("#"):
            found[fields[2]] = (fields[1], fields[4])
    if not found:
        raise NetlistError(f"{path}: no register read")
    return found


frozen_polarity = polarities(arguments.registers[0])
patched_polarity = polarities(arguments.registers[1])
for register, record in frozen_polarity.items():
    if register in patched_polarity and patched_polarity[register] != record:
        raise NetlistError(f"{register} is {record} in the frozen synthesis and {patched_polarity[register]} after the patch")


frozen = Netlist(arguments.frozen_synth)
patched = Netlist(arguments.patched_synth)
routed = Netlist(arguments.routed)


def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if is_boundary(master):
            for pin, net in pins.items():
                if not is_output(master, pin):
                    found[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = port
    return found


frozen_ends = endpoints(frozen)
patched_ends = endpoints(patched)
removed = sorted(set(frozen_ends) - set(patched_ends))
if removed:
    raise NetlistError(f"endpoints of the frozen netlist missing after the patch: {removed[:5]}")


# Signatures of the two synthesized netlists share one table, so that equal logic gets equal numbers.
frozen_values = {}
patched_values = {}
changed = []
for end, net in sorted(patched_ends.items()):
    if end not in frozen_ends or simulate(patched, net, patched_values) != simulate(frozen, frozen_ends[end], frozen_values):
        changed.append(end)

# frozen logic that the routed netlist still holds under its synthesized name
reusable = {}
for net, (name, pin) in frozen.driver.items():
    if name in routed.cells and routed.cells[name][1].get(pin) == net:
        reusable.setdefault(simulate(frozen, net, frozen_values), net)


# An input reaches the logic through its port buffer and any hold cells in line with it, and new
# logic joins it behind them.
def routed_input(port):
    net = port
    while len(routed.loads.get(net, [])) == 1:
        name, pin = routed.loads[net][0]
        master, pins = routed.cells[name]
        if not base(master).startswith(("BUF", "HB")):
            break
        net = pins["Y"]
    return net


edits = []
created_cells = []
created_nets = {}


def copy_name(name):
    return arguments.prefix + name.strip("_").replace(".", "_").replace("$", "_")


def routed_net(net):
    """The routed net that carries the patched netlist's net, with the cells copied to make it."""
    if net in created_nets:
        return created_nets[net]
    value = simulate(patched, net, patched_values)
    if value in reusable and value not in (0, MASK):
        return reusable[value]
    if net in ("1'b0", "1'b1") or net not in patched.driver:
        if patched.ports.get(net) == "input":
            return routed_input(net)
        raise NetlistError(f"patched net {net} has no driver and is not an input")
    name, pin = patched.driver[net]
    master, pins = patched.cells[name]
    if is_boundary(master):
        if name not in routed.cells:
            raise NetlistError(f"register {name} of the patched netlist is not in the routed netlist")
        routed_pins = routed.cells[name][1]
        if pin not in routed_pins:
            raise NetlistError(f"{name} has no pin {pin} in the routed netlist")
        return routed_pins[pin]
    copy = copy_name(name)
    edits.append(("cell", copy, master))
    created_cells.append((copy, master))
    for cell_pin, cell_net in sorted(pins.items()):
        if is_output(master, cell_pin) and (patched.loads.get(cell_net) or patched.ports.get(cell_net) == "output"):
            created_nets[cell_net] = arguments.prefix + "n" + cell_net.strip("_").replace(".", "_")
            edits.append(("net", created_nets[cell_net]))
            edits.append(("connect", copy, cell_pin, created_nets[cell_net]))
    for cell_pin, cell_net in sorted(pins.items()):
        if not is_output(master, cell_pin):
            edits.append(("connect", copy, cell_pin, routed_net(cell_net)))
    return created_nets[net]


new_registers = sorted({end[0] for end in changed if end[0] != "port" and end[0] not in frozen.cells})
for end in changed:
    name, pin = end
    if name in frozen.cells and (pin != "D" or not is_register(frozen.cells[name][0])):
        raise NetlistError(f"the patch changes {name}/{pin}, which is not a register's data input")

# New registers take the scan flop of the routed netlist and join the chain behind an existing
# register, on its clock net and scan enable.
anchor = clean("\\" + arguments.scan_after + " ")
if new_registers:
    if anchor not in routed.cells:
        raise NetlistError(f"scan anchor {anchor} is not in the routed netlist")
    anchor_master, anchor_pins = routed.cells[anchor]
    successors = []
    for load, load_pin in routed.loads.get(anchor_pins["QN"], []):
        if load_pin == "SI":
            successors.append(load)
        elif base(routed.cells[load][0]).startswith(("BUF", "HB")):
            successors += [next_load for next_load, next_pin in routed.loads.get(routed.cells[load][1]["Y"], [])
                           if next_pin == "SI"]
    if len(successors) != 1:
        raise NetlistError(f"scan anchor {anchor} feeds {len(successors)} scan inputs, not one")
    previous = anchor_pins["QN"]
    for register in new_registers:
        _, pins = patched.cells[register]
        output = arguments.prefix + "n" + re.sub(r"[^A-Za-z0-9_]", "_", register)
        created_nets[pins["QN"]] = output
        edits.append(("net", output))
        edits.append(("cell", register, arguments.scan_flop))
        created_cells.append((register, arguments.scan_flop))
        edits.append(("connect", register, "QN", output))
        edits.append(("connect", register, "CLK", anchor_pins["CLK"]))
        edits.append(("connect", register, "SE", anchor_pins["SE"]))
        edits.append(("connect", register, "SI", previous))
        previous = output
    edits.append(("rewire", successors[0], "SI", previous))
    for register in new_registers:
        edits.append(("connect", register, "D", routed_net(patched.cells[register][1]["D"])))

for end in changed:
    name, pin = end
    if name == "port":
        driver = routed.driver.get(pin)
        if driver is None:
            raise NetlistError(f"output {pin} has no driver in the routed netlist")
        buffer_master, _ = routed.cells[driver[0]]
        if not base(buffer_master).startswith("BUF"):
            raise NetlistError(f"output {pin} is driven by {buffer_master}, not by a port buffer")
        edits.append(("rewire", driver[0], "A", routed_net(patched_ends[end])))
    elif name in frozen.cells:
        edits.append(("rewire", name, pin, routed_net(patched_ends[end])))

with open(arguments.edits, "w") as handle:
    for edit in edits:
        handle.write("\t".join(edit) + "\n")

with open(arguments.report, "w") as handle:
    handle.write(f"changed endpoints\t{len(changed)}\n")
    for end in changed:
        handle.write(f"endpoint\t{end[0]}\t{end[1]}\n")
    handle.write(f"new registers\t{len(new_registers)}\n")
    handle.write(f"cells copied\t{len(created_cells)}\n")
    handle.write(f"nets created\t{len(created_nets)}\n")
    counts = defaultdict(int)
    for _, master in created_cells:
        counts[master] += 1
    for master, count in sorted(counts.items()):
        handle.write(f"master\t{master}\t{count}\n")
print(f"{len(changed)} changed endpoints, {len(new_registers)} new registers, {len(created_cells)} cells to add")
