#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from check_table import CannotRun, run
from layout_cells import Layout, read_masters

parser = argparse.ArgumentParser(description="Hold a level's layout and the flow's settings to the floorplan and scan targets.")
parser.add_argument("--level", required=True, choices=["cpb_port", "cpb_top"])
parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF of the level")
parser.add_argument("--lef", required=True, nargs="+")
parser.add_argument("--flow", required=True, help="the level's layout scripts, for their routing layers")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# Utilization of the partition: the specification's 58%, within one point on the final layout, since
# the outline is sized from the routed cells of the last layout. Before the clock tree and hold repair
# the partition holds about 4% fewer cells, so a placed layout may lie up to 4 points lower.
UTILIZATION = 58.0
UTILIZATION_FINAL = (57.0, 59.0)
UTILIZATION_PLACED = (54.0, 59.0)

CHANNEL = 12.0          # widest channel of the top, um
PIN_CHANNEL = 10.0      # channel between the pins of a facing macro pair, um
GRID = 0.1              # placement snapping allowed on channel widths, um
HALO = (1.08, 0.54)     # cell keep-out around each block, as its rows are cut, um
TOP_LAYER = {"cpb_port": 5, "cpb_top": 7}
SUPPLY_PIN_LAYER = {"cpb_port": "M5", "cpb_top": "M9"}
CHAINS = {"cpb_port": list(range(8)), "cpb_top": list(range(32, 36))}

# signal pins: name, edge and layers
PINS = {
    "cpb_port": [
        (r"buf_(wr|rd)_", "north", {"M5"}),
        (r"pcs_tx_", "south", {"M5"}),
        (r"(die_|far_ack_|ck_root$)", "west", {"M4"}),
        (r"(cfg_|sts_|rst_sync_n$|tck$|scan_)", "east", {"M4"}),
    ],
    "cpb_top": [
        (r"(die\d_|lt_in)", "north", {"M5", "M7"}),
        (r"(pcs\d_|far\d_|lt_out)", "south", {"M5", "M7"}),
        (r"(ck_root|rst_n|hclk|hresetn|tck|scan_mode|scan_en)$|ahb_|scan_(in|out)\[", "west", {"M4", "M6"}),
    ],
}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
FIRST_STAGE = re.compile(r"(sync|reset)_stage1_q")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CannotRun(f"unknown layer {layer}")
    return int(match.group(1))


def edge(layout, point):
    x0, y0, x1, y1 = layout.die
    x, y = point
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(table, layout, level):
    groups, unmatched, supply = {}, [], set()
    for name, use, layers, location in layout.pins:
        if use in ("POWER", "GROUND"):
            supply.update(layers)
            continue
        if location is None or not layers:
            raise CannotRun(f"pin {name} is not placed")
        rule = next((rule for rule in PINS[level] if re.match(rule[0], name)), None)
        if rule is None:
            unmatched.append(name)
            continue
        key = (rule[1], "/".join(sorted(rule[2])))
        count, wrong = groups.get(key, (0, []))
        if edge(layout, location) != rule[1] or not set(layers) <= rule[2]:
            wrong = wrong + [f"{name} ({edge(layout, location)}, {'/'.join(layers)})"]
        groups[key] = (count + 1, wrong)
    for (side, layers), (count, wrong) in sorted(groups.items()):
        table.add(f"pins on the {side} edge on {layers} ({count})", f"{len(wrong)} elsewhere", "0", not wrong)
        if wrong:
            table.note(f"{side} pins elsewhere: {', '.join(wrong[:5])}")
    table.add("signal pins of no known group", len(unmatched), "0", not unmatched)
    if unmatched:
        table.note(f"pins of no group: {', '.join(unmatched[:5])}")
    want = SUPPLY_PIN_LAYER[level]
    if not supply:
        raise CannotRun("the layout has no supply pins")
    table.add("supply pin layers", "/".join(sorted(supply)), want, supply == {want})


def check_layers(table, layout, level):
    top = TOP_LAYER[level]
    scripts = sorted(Path(arguments.flow).glob("*.tcl"))
    settings = []
    for script in scripts:
        for match in re.finditer(r"^\s*set_routing_layers\b(.*)$", script.read_text(), re.M):
            for low, high in re.findall(r"-(?:signal|clock) M(\d+)-M(\d+)", match.group(1)):
                settings.append((script.name, int(high)))
    if not settings:
        raise CannotRun(f"no set_routing_layers with -signal or -clock in {arguments.flow}")
    highest = max(high for _, high in settings)
    table.add("highest routing layer in the flow's settings", f"M{highest}", f"M{top}", highest <= top)
    if layout.wire_layers:
        used = max(layer_number(layer) for layer in layout.wire_layers)
        table.add("highest layer of signal wires", f"M{used}", f"M{top}", used <= top)
    else:
        table.note("no signal wires yet, so only the settings and pins hold the routing layers")
    pins = max(layer_number(layer) for name, use, layers, _ in layout.pins if use not in ("POWER", "GROUND") for layer in layers)
    table.add("highest layer of signal pins", f"M{pins}", f"M{top}", pins <= top)
    if level == "cpb_port":
        supply = max(layer_number(layer) for layer in layout.supply_layers) if layout.supply_layers else None
        if supply is None:
            raise CannotRun("the partition has no supply wires")
        table.add("highest layer of the partition's grid", f"M{supply}", f"M{top}", supply <= top)


def core(layout):
    if not layout.rows:
        raise CannotRun("the layout has no rows")
    x0 = min(row[0] for row in layout.rows)
    y0 = min(row[1] for row in layout.rows)
    x1 = max(row[0] + row[2] * row[4] for row in layout.rows)
    y1 = max(row[1] + row[3] * max(row[5], 0.27) for row in layout.rows)
    return x0, y0, x1, y1


def boxes(layout, masters):
    cells, blocks = [], []
    for name, master, location in layout.components:
        if master not in masters:
            raise CannotRun(f"no LEF gives the cell {master} of {name}")
        if location is None:
            raise CannotRun(f"{name} is not placed")
        kind, width, height, _ = masters[master]
        x, y, orientation = location
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        entry = (name, master, kind, orientation, (x, y, x + width, y + height))
        (cells if kind.startswith("CORE") else blocks).append(entry)
    return cells, blocks


def check_placement(table, layout, level, masters, routed):
    cells, blocks = boxes(layout, masters)
    core_box = core(layout)
    outside = [name for name, _, _, _, (x0, y0, x1, y1) in cells
               if x0 < core_box[0] - 1e-3 or y0 < core_box[1] - 1e-3 or x1 > core_box[2] + 1e-3 or y1 > core_box[3] + 1e-3]
    table.add("cells outside the core", len(outside), "0", not outside)
    kept_out = []
    for name, _, _, _, (bx0, by0, bx1, by1) in blocks:
        for cell, _, _, _, (x0, y0, x1, y1) in cells:
            if x0 < bx1 + HALO[0] - 1e-3 and x1 > bx0 - HALO[0] + 1e-3 and y0 < by1 + HALO[1] - 1e-3 and y1 > by0 - HALO[1] + 1e-3:
                kept_out.append(f"{cell} at {name}")
    table.add(f"cells within {HALO[0]} x {HALO[1]} um of a block", len(kept_out), "0", not kept_out)
    if kept_out:
        table.note(f"cells in keep-outs: {', '.join(kept_out[:5])}")

    if level == "cpb_port":
        # cells, taps and blocks over the core; fill and decap are left out
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, kind, _, box in cells + blocks if kind != "CORE SPACER")
        core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
        share = 100.0 * area / core_area
        low, high = UTILIZATION_FINAL if routed else UTILIZATION_PLACED
        stage = "final" if routed else "placed"
        table.add(f"utilization ({stage}, target {UTILIZATION:.0f}%)", f"{share:.1f}", f"{low:.0f} to {high:.0f}",
                  low <= share <= high, "%")
    else:
        check_blocks(table, blocks)


def group_of(name):
    match = re.match(r"(u_buffer\d+)[./]", name)
    if not match:
        raise CannotRun(f"the macro {name} belongs to no buffer")
    return match.group(1)


def check_blocks(table, blocks):
    partitions = sorted((entry for entry in blocks if entry[1] == "cpb_port"), key=lambda entry: entry[4][0])
    macros = [entry for entry in blocks if entry[1] == "fakeregfile_128x64"]
    names = [entry[0] for entry in partitions]
    table.add("partitions west to east", " ".join(names), "u_port0 to u_port3", names == ["u_port0", "u_port1", "u_port2", "u_port3"])
    wrong = [entry[0] for entry in partitions if entry[3] != "N"]
    table.add("partitions not in R0", len(wrong), "0", not wrong)
    if len({entry[4][1] for entry in partitions}) != 1:
        table.add("partitions in one row", "no", "yes", False)
    for west, east in zip(partitions, partitions[1:]):
        gap = east[4][0] - west[4][2]
        table.add(f"channel {west[0]} to {east[0]}", f"{gap:.3f}", f"<= {CHANNEL:.0f}", gap <= CHANNEL + 1e-3, "um")

    table.add("buffer macros", len(macros), "16", len(macros) == 16)
    row_bottom = min(entry[4][1] for entry in macros)
    row_tops = {round(entry[4][1], 3) for entry in macros}
    table.add("macros in one row above the partitions", "yes" if len(row_tops) == 1 else "no", "yes",
              len(row_tops) == 1 and row_bottom >= max(entry[4][3] for entry in partitions))
    channel = row_bottom - max(entry[4][3] for entry in partitions)
    table.add("channel between partitions and macros", f"{channel:.3f}", f"<= {CHANNEL:.0f}", channel <= CHANNEL + 1e-3, "um")
    row = sorted(macros, key=lambda entry: entry[4][0])
    for west, east in zip(row, row[1:]):
        gap = east[4][0] - west[4][2]
        west_group, east_group = group_of(west[0]), group_of(east[0])
        if west_group != east_group:
            table.add(f"channel {west_group} to {east_group} in the macro row", f"{gap:.3f}",
                      f"<= {CHANNEL:.0f}", gap <= CHANNEL + 1e-3, "um")

    for index, partition in enumerate(partitions):
        group = {}
        for name, _, _, orientation, box in macros:
            match = re.fullmatch(rf"u_buffer{index}[./]u_sram(\d)[./]u_macro", name)
            if match:
                group[int(match.group(1))] = (orientation, box)
        if sorted(group) != [0, 1, 2, 3]:
            raise CannotRun(f"u_buffer{index} has banks {sorted(group)}, not 0 to 3")
        above = all(partition[4][0] - CHANNEL <= box[0] and box[2] <= partition[4][2] + CHANNEL for _, box in group.values())
        table.add(f"u_buffer{index} above {partition[0]}", "yes" if above else "no", "yes", above)
        for first in (0, 2):
            (west_orientation, west_box), (east_orientation, east_box) = group[first], group[first + 1]
            gap = east_box[0] - west_box[2]
            faces = west_orientation == "FN" and east_orientation == "N" and abs(gap - PIN_CHANNEL) <= GRID
            shown = f"{ORIENTATIONS.get(west_orientation, west_orientation)}/{ORIENTATIONS.get(east_orientation, east_orientation)}, {gap:.3f} um"
            table.add(f"u_buffer{index} banks {first} and {first + 1} facing", shown, f"MY/R0, {PIN_CHANNEL:.0f} um", faces)


def check_chains(table, layout, level, masters):
    kinds = {name: master for name, master, _ in layout.components}
    net_of = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            net_of[connection] = net

    def signal_pins(master, direction):
        return [pin for pin, way in masters[master][3].items() if way == direction]

    def stops(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in layout.nets.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master = kinds.get(owner)
                if master is None:
                    raise CannotRun(f"net {current} reaches {owner}, which is no component")
                if master.startswith("SDFH") and pin == "SI":
                    found.append((owner, pin))
                elif master == "cpb_port" and pin.startswith("scan_in["):
                    found.append((owner, pin))
                elif masters[master][0].startswith("CORE") and signal_pins(master, "INPUT") == [pin]:
                    for output in signal_pins(master, "OUTPUT"):
                        if (owner, output) in net_of:
                            queue.append(net_of[(owner, output)])
        return found

    scan_flops = {name for name, master in kinds.items() if master.startswith("SDFH")}
    chained, faults, lengths, complete = set(), [], {}, set()
    for chain in CHAINS[level] if level == "cpb_port" else range(36):
        port = f"scan_in[{chain}]"
        net = net_of.get(("PIN", port))
        if net is None:
            faults.append(f"{port} is not connected")
            continue
        length, current = 0, net
        last = None
        while True:
            found = stops(current)
            if len(found) != 1:
                faults.append(f"chain {chain} branches or breaks after {last or port}: {found[:3]}")
                break
            owner, pin = found[0]
            if owner == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                elif last and FIRST_STAGE.search(last):
                    faults.append(f"chain {chain} ends on the synchronizer stage {last}")
                else:
                    complete.add(chain)
                break
            if kinds[owner] == "cpb_port":
                partition = int(re.fullmatch(r"u_port(\d)", owner).group(1))
                if chain != 8 * partition + int(re.search(r"\d+", pin).group()):
                    faults.append(f"chain {chain} enters {owner} at {pin}")
                    break
                current = net_of.get((owner, pin.replace("scan_in", "scan_out")))
                last = f"{owner}/{pin}"
                if current is None:
                    faults.append(f"{owner}/{pin.replace('scan_in', 'scan_out')} is not connected")
                    break
                continue
            if owner in chained:
                faults.append(f"chain {chain} visits {owner} twice")
                break
            chained.add(owner)
            length += 1
            last = owner
            current = net_of.get((owner, "QN"))
            if current is None:
                faults.append(f"{owner} QN is not connected")
                break
        lengths[chain] = length
    own = CHAINS[level]
    whole = [chain for chain in own if chain in complete and lengths.get(chain)]
    table.add(f"whole scan chains of the {level}", len(whole), str(len(own)), len(whole) == len(own))
    table.add("scan flops on no chain", len(scan_flops - chained), "0", not scan_flops - chained)
    if own and any(lengths.get(chain) for chain in own):
        sizes = [lengths[chain] for chain in own if chain in lengths]
        table.note(f"chain lengths {min(sizes)} to {max(sizes)} flops")
    for fault in faults[:10]:
        table.note(fault)
    table.add("chain faults (breaks, branches, wrong ends, synchronizer ends)", len(faults), "0", not faults)


def body(table):
    masters = read_masters(arguments.lef)
    layout = Layout(arguments.layout)
    routed = bool(layout.wire_layers)
    table.note(f"{arguments.layout}: {'routed' if routed else 'placed, no signal wires'}")
    check_pins(table, layout, arguments.level)
    check_layers(table, layout, arguments.level)
    check_placement(table, layout, arguments.level, masters, routed)
    check_chains(table, layout, arguments.level, masters)


run(f"floorplan {arguments.level}", arguments.report, body)
