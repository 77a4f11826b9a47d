#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import Counter
from pathlib import Path

from check_table import CannotRun, need

PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]
PASS_BITS = 288
REPEATER = re.compile(r"(BUF|INV|HB)")

# a route counts as a detour where it is more than this much longer than its pin distance
DETOUR = 1.2

DEFINITIONS = f"""\
routed length   Sum of the Manhattan lengths of the net's wire segments in the DEF's regular wiring,
                every branch included. Vias and patch rectangles add nothing.
pin position    Centre of the bounding box of the pin's shapes in its LEF, placed by the component's
                location and orientation. A die pin is taken at the centre of its shape in PINS.
pin distance    Half-perimeter of the bounding box of the net's pin positions, which for two pins is
                the Manhattan distance between them.
pass-through    Chain from u_lt_pipe.north_q[i] through buffers, inverters and hold cells to the D pin
                of u_lt_pipe.south_q[i]. Its length is the sum of the routed lengths of its nets, with
                their branches, and its distance is the Manhattan distance from the first flop's QN pin
                to the second flop's D pin.
detour          A route more than {100 * (DETOUR - 1):.0f}% longer than its pin distance."""


def section(text, name, path):
    match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}\b", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} has no {name} section")
    statements = [" ".join(part.split()) for part in match.group(2).split(";")]
    statements = [statement for statement in statements if statement.startswith("- ")]
    if len(statements) != int(match.group(1)):
        raise CannotRun(f"{path}: {name} declares {match.group(1)} and holds {len(statements)}")
    return statements


def clean(name):
    return name.replace("\\", "")


def read_lef(paths):
    """{master: (width, height, {pin: (direction, box)})} in um, box over every shape of the pin."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(need(path, "LEF")).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, size, pins, pin = words[1], None, {}, None
            elif not name:
                continue
            elif words[:1] == ["SIZE"] and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin, direction, box = words[1], None, None
            elif pin and words[:1] == ["DIRECTION"]:
                direction = words[1]
            elif pin and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                box = (x1, y1, x2, y2) if box is None else \
                    (min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2))
            elif pin and words[:2] == ["END", pin]:
                pins[pin] = (direction, box)
                pin = None
            elif words[:2] == ["END", name]:
                if size is None:
                    raise CannotRun(f"{path}: {name} has no SIZE")
                masters[name] = (*size, pins)
                name = None
    if not masters:
        raise CannotRun("the LEF files hold no cell")
    return masters


def wire_length(routing):
    """Length of the wire segments of one net's routing text, in DEF units."""
    if "VIRTUAL" in routing:
        raise CannotRun("a net is routed with VIRTUAL points, which are not read")
    total = 0
    for path in routing.split(" NEW "):
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", re.sub(r"RECT \( [-\d ]+ \)", "", path)):
            if previous is None:
                if "*" in (x, y):
                    raise CannotRun(f"a wire starts at ( {x} {y} )")
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total


class Layout:
    def __init__(self, path, masters):
        text = Path(need(path, "DEF")).read_text()
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise CannotRun(f"{path} gives no units")
        self.scale = int(units.group(1))
        self.masters = masters

        self.components = {}
        for statement in section(text, "COMPONENTS", path):
            words = statement.split()
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if placed and words[2] not in masters:
                raise CannotRun(f"no LEF gives the cell {words[2]} of {clean(words[1])}")
            if placed:
                self.components[clean(words[1])] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))

        self.ports = {}
        for statement in section(text, "PINS", path):
            shape = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if " + USE SIGNAL" not in statement or not shape or not placed:
                continue
            if placed.group(3) != "N":
                raise CannotRun(f"die pin {statement.split()[1]} is placed {placed.group(3)}")
            x1, y1, x2, y2 = (int(value) for value in shape.groups())
            self.ports[clean(statement.split()[1])] = (int(placed.group(1)) + (x1 + x2) / 2,
                                                      int(placed.group(2)) + (y1 + y2) / 2)

        self.nets, self.lengths, self.net_of = {}, {}, {}
        for statement in section(text, "NETS", path):
            head, _, rest = statement.partition(" + ")
            name = clean(head.split()[1])
            pins = [(clean(owner), clean(pin)) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.nets[name] = pins
            for pin in pins:
                self.net_of[pin] = name
            routing = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?= \+ |$)", " + " + rest)
            self.lengths[name] = wire_length(routing.group(1)) if routing else None
        if not self.nets:
            raise CannotRun(f"{path} has no nets")

    def position(self, owner, pin):
        """Pin position in DEF units."""
        if owner == "PIN":
            if pin not in self.ports:
                raise CannotRun(f"die pin {pin} has no placed shape")
            return self.ports[pin]
        master, x, y, orientation = self.components[owner]
        width, height, pins = self.masters[master]
        if pin not in pins or pins[pin][1] is None:
            raise CannotRun(f"the LEF of {master} gives no shape for pin {pin}")
        box = pins[pin][1]
        px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        mirror_x = {"N": False, "S": True, "FN": True, "FS": False}
        mirror_y = {"N": False, "S": True, "FN": False, "FS": True}
        if orientation not in mirror_x:
            raise CannotRun(f"{owner} is placed {orientation}, which is not read")
        px = width - px if mirror_x[orientation] else px
        py = height - py if mirror_y[orientation] else py
        return x + px * self.scale, y + py * self.scale

    def length(self, net):
        if self.lengths.get(net) is None:
            raise CannotRun(f"net {net} has no routing")
        return self.lengths[net] / self.scale

    def distance(self, pins):
        points = [self.position(owner, pin) for owner, pin in pins]
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) / self.scale

    def direction(self, owner, pin):
        if owner == "PIN":
            return "PORT"
        return self.masters[self.components[owner][0]][2][pin][0]


def partition_nets(layout, partition, prefix):
    """[(net, partition pin, pins)] of the nets that meet a pin of the partition named prefix*."""
    found = []
    for name, pins in layout.nets.items():
        for owner, pin in pins:
            if owner == partition and pin.startswith(prefix):
                found.append((name, pin, pins))
                break
    return found


def measure(layout, name, pins):
    length, distance = layout.length(name), layout.distance(pins)
    if distance <= 0:
        raise CannotRun(f"net {name} has its pins at one point")
    return length, distance, length / distance


def trace(layout, start, end):
    """[(net, driver, sink)] from the start pin through repeaters to the end pin, or None."""
    net = layout.net_of.get(start)
    if net is None:
        return None
    if end in layout.nets[net]:
        return [(net, start, end)]
    for owner, pin in layout.nets[net]:
        if owner == "PIN" or (owner, pin) == start or layout.direction(owner, pin) != "INPUT":
            continue
        master = layout.components[owner][0]
        if not REPEATER.match(master):
            continue
        outputs = [name for name, (direction, _) in layout.masters[master][2].items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            continue
        rest = trace(layout, (owner, outputs[0]), end)
        if rest:
            return [(net, start, (owner, pin)), *rest]
    return None


def percent(ratio):
    return f"{100 * (ratio - 1):+.1f}%"


def body(arguments, lines, rows):
    masters = read_lef(arguments.lef)
    layout = Layout(arguments.layout, masters)

    # configuration nets at the partition pins
    measured = []
    for partition in PARTITIONS:
        for name, pin, pins in partition_nets(layout, partition, "cfg_"):
            length, distance, ratio = measure(layout, name, pins)
            measured.append((ratio, length, distance, f"{partition}/{pin}", len(pins)))
            rows.append(("configuration", name, f"{partition}/{pin}", len(pins), length, distance, ratio))
    if not measured:
        raise CannotRun("no net meets a partition's cfg_* pin")
    ratios = [item[0] for item in measured]
    worst = max(measured)
    lines.append("configuration nets at the partition pins")
    lines.append(f"  nets {len(measured)} ({sum(item[4] == 2 for item in measured)} of two pins), "
                 f"median {percent(statistics.median(ratios))}, worst {percent(worst[0])}, "
                 f"{sum(ratio > DETOUR for ratio in ratios)} detours")
    for ratio, length, distance, pin, count in sorted(measured, reverse=True):
        if ratio > DETOUR:
            lines.append(f"  {pin}: {length:.1f} um for {distance:.1f} um ({ratio:.2f} times, {count} pins)")

    # pass-through chains, first stage to second
    chains, untraced, branches = [], [], Counter()
    for bit in range(PASS_BITS):
        first = f"u_lt_pipe.north_q[{bit}]$_DFF_P_"
        second = f"u_lt_pipe.south_q[{bit}]$_DFF_P_"
        if first not in layout.components or second not in layout.components:
            raise CannotRun(f"pass-through bit {bit} has no flop {first if first not in layout.components else second}")
        outputs = [pin for pin, (direction, _) in masters[layout.components[first][0]][2].items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            raise CannotRun(f"{first} has outputs {outputs}")
        chain = trace(layout, (first, outputs[0]), (second, "D"))
        if not chain:
            untraced.append(bit)
            continue
        length = sum(layout.length(net) for net, _, _ in chain)
        distance = layout.distance([(first, outputs[0]), (second, "D")])
        side = [pin for net, driver, sink in chain for pin in layout.nets[net] if pin not in (driver, sink)]
        branches.update(pin for _, pin in side)
        chains.append((length / distance, bit, length, distance, len(chain) - 1))
        rows.append(("pass-through", f"bit {bit}", f"repeaters {len(chain) - 1}, branch pins {len(side)}",
                     sum(len(layout.nets[net]) for net, _, _ in chain), length, distance, length / distance))
    if not chains:
        raise CannotRun("no pass-through chain was traced")
    ratios = [chain[0] for chain in chains]
    long_chains = sorted(chain for chain in chains if chain[0] > DETOUR)
    worst = max(chains)
    lines.append("")
    lines.append("pass-through chains, first stage to second")
    lines.append(f"  traced {len(chains)} of {PASS_BITS} bits, median {percent(statistics.median(ratios))}, "
                 f"{len(long_chains)} more than {100 * (DETOUR - 1):.0f}% longer, worst bit {worst[1]} "
                 f"({worst[2]:.1f} um for {worst[3]:.1f} um, {percent(worst[0])})")
    lines.append(f"  pins on branches off the chains: {', '.join(f'{pin} {count}' for pin, count in branches.most_common()) or 'none'}")
    for ratio, bit, length, distance, repeaters in reversed(long_chains):
        lines.append(f"  bit {bit}: {length:.1f} um for {distance:.1f} um ({ratio:.2f} times), {repeaters} repeaters")
    if untraced:
        lines.append(f"  not traced through repeaters alone: bits {', '.join(str(bit) for bit in untraced)}")

    # two-pin status nets of each partition
    lines.append("")
    lines.append("two-pin status nets at the partition pins")
    for partition in PARTITIONS:
        nets = partition_nets(layout, partition, "sts_")
        if not nets:
            raise CannotRun(f"no net meets a sts_* pin of {partition}")
        measured = []
        for name, pin, pins in nets:
            if len(pins) != 2:
                continue
            length, distance, ratio = measure(layout, name, pins)
            measured.append((ratio, length, distance, pin))
            rows.append(("status", name, f"{partition}/{pin}", 2, length, distance, ratio))
        detours = sorted(item for item in measured if item[0] > DETOUR)
        text = f"  {partition}: {len(measured)} of {len(nets)} nets have two pins, median {percent(statistics.median(item[0] for item in measured))}, " \
               f"{len(detours)} detours"
        if detours:
            text += f" by {detours[0][0]:.2f} to {detours[-1][0]:.2f} times"
        lines.append(text)
        if partition == PARTITIONS[0]:
            for ratio, length, distance, pin in reversed(detours):
                lines.append(f"    {pin}: {length:.1f} um for {distance:.1f} um ({ratio:.2f} times)")


def main():
    parser = argparse.ArgumentParser(description="Routed length of selected nets of the top against the distance between their pins.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the top")
    parser.add_argument("--lef", required=True, nargs="+", help="cell, macro and partition LEF")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", help="TSV of every measured net and pass-through bit")
    arguments = parser.parse_args()

    lines, rows = [f"layout {arguments.layout}", "", DEFINITIONS, ""], []
    try:
        body(arguments, lines, rows)
    except CannotRun as error:
        print(f"wire_detours: FAIL, cannot run: {error}", file=sys.stderr)
        sys.exit(2)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"wire_detours: FAIL, cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
    text = "\n".join(lines) + "\n"
    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text, end="")
    if arguments.nets:
        table = ["\t".join(("group", "net", "pin", "pins", "length_um", "distance_um", "ratio"))]
        table += ["\t".join((group, name, pin, str(count), f"{length:.2f}", f"{distance:.2f}", f"{ratio:.3f}"))
                  for group, name, pin, count, length, distance, ratio in rows]
        Path(arguments.nets).write_text("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
