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
parser.add_argument("--port-module", required=True, help="module and block name of the partition")
parser.add_argument("--banks", type=int, default=1, help="macro rows of each buffer, one for each bank")
parser.add_argument("--placed-low", type=float, default=54.0,
                    help="lowest utilization of a placed partition, %%, for a build whose repair adds more than about 4%% after placement")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# Utilization of the partition: the specification's 58%, within one point on the final layout, since
# the outline is sized from the routed cells of the last layout. Before the clock tree and hold repair
# the partition holds about 4% fewer cells, so a placed layout may lie up to 4 points lower.
UTILIZATION = 58.0
UTILIZATION_FINAL = (57.0, 59.0)
UTILIZATION_PLACED = (arguments.placed_low, 59.0)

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
MACRO = re.compile(r"u_buffer(\d)[./](?:g_bank\[(\d)\][./])?u_sram(\d)[./]u_macro")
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
        check_blocks(table, blocks, arguments.banks)


def buffer_macros(blocks, banks):
    """{(buffer, bank, macro): (name, orientation, box)}; a one-bank buffer names no bank."""
    found = {}
    for name, master, _, orientation, box in blocks:
        if master != "fakeregfile_128x64":
            continue
        match = MACRO.fullmatch(name)
        if not match:
            raise CannotRun(f"the macro {name} belongs to no buffer")
        if (match.group(2) is None) != (banks == 1) or int(match.group(2) or 0) >= banks:
            raise CannotRun(f"the macro {name} is not named as a macro of a buffer of {banks} bank{'s' if banks > 1 else ''}")
        found[(int(match.group(1)), int(match.group(2) or 0), int(match.group(3)))] = (name, orientation, box)
    return found


def check_blocks(table, blocks, banks):
    partitions = sorted((entry for entry in blocks if entry[1] == arguments.port_module), key=lambda entry: entry[4][0])
    if not partitions:
        raise CannotRun(f"the top places no block {arguments.port_module}")
    names = [entry[0] for entry in partitions]
    table.add("partitions west to east", " ".join(names), "u_port0 to u_port3", names == ["u_port0", "u_port1", "u_port2", "u_port3"])
    wrong = [entry[0] for entry in partitions if entry[3] != "N"]
    table.add("partitions not in R0", len(wrong), "0", not wrong)
    if len({entry[4][1] for entry in partitions}) != 1:
        table.add("partitions in one row", "no", "yes", False)
    for west, east in zip(partitions, partitions[1:]):
        gap = east[4][0] - west[4][2]
        table.add(f"channel {west[0]} to {east[0]}", f"{gap:.3f}", f"<= {CHANNEL:.0f}", gap <= CHANNEL + 1e-3, "um")

    macros = buffer_macros(blocks, banks)
    table.add("buffer macros", len(macros), str(16 * banks), len(macros) == 16 * banks)
    if not macros:
        raise CannotRun("the top has no buffer macros")

    # one row of macros for each bank, bank 0 above the partitions and each further bank above the one before
    below = max(entry[4][3] for entry in partitions)
    for bank in range(banks):
        row = sorted((entry for key, entry in macros.items() if key[1] == bank), key=lambda entry: entry[2][0])
        if not row:
            raise CannotRun(f"no macro of bank {bank}")
        bottom = min(box[1] for _, _, box in row)
        level = len({round(box[1], 3) for _, _, box in row}) == 1
        place = "in one row above the partitions" if bank == 0 else f"in one row above bank {bank - 1}"
        label = f"macros {place}" if banks == 1 else f"bank {bank} macros {place}"
        table.add(label, "yes" if level else "no", "yes", level and bottom >= below)
        channel = bottom - below
        label = "channel between partitions and macros" if bank == 0 else f"channel between the macro rows of banks {bank - 1} and {bank}"
        table.add(label, f"{channel:.3f}", f"<= {CHANNEL:.0f}", channel <= CHANNEL + 1e-3, "um")
        below = max(box[3] for _, _, box in row)

        # With two rows the pairs of a group are spread over its pitch, so the channel between them
        # is held to the same width. In one row the pairs abut.
        where = "in the macro row" if banks == 1 else f"in macro row {bank}"
        for (west, _, west_box), (east, _, east_box) in zip(row, row[1:]):
            west_key, east_key = MACRO.fullmatch(west), MACRO.fullmatch(east)
            gap = east_box[0] - west_box[2]
            if west_key.group(1) != east_key.group(1):
                table.add(f"channel u_buffer{west_key.group(1)} to u_buffer{east_key.group(1)} {where}", f"{gap:.3f}",
                          f"<= {CHANNEL:.0f}", gap <= CHANNEL + 1e-3, "um")
            elif banks > 1 and int(west_key.group(3)) // 2 != int(east_key.group(3)) // 2:
                table.add(f"channel between the pairs of u_buffer{west_key.group(1)} {where}", f"{gap:.3f}",
                          f"<= {CHANNEL:.0f}", gap <= CHANNEL + 1e-3, "um")

    for index, partition in enumerate(partitions):
        group = {(bank, macro): entry[1:] for (buffer, bank, macro), entry in macros.items() if buffer == index}
        for bank in range(banks):
            present = sorted(macro for row, macro in group if row == bank)
            if present != [0, 1, 2, 3]:
                raise CannotRun(f"u_buffer{index} has macros {present} in bank {bank}, not 0 to 3")
        above = all(partition[4][0] - CHANNEL <= box[0] and box[2] <= partition[4][2] + CHANNEL for _, box in group.values())
        table.add(f"u_buffer{index} above {partition[0]}", "yes" if above else "no", "yes", above)
        for bank in range(banks):
            for first in (0, 2):
                (west_orientation, west_box), (east_orientation, east_box) = group[(bank, first)], group[(bank, first + 1)]
                gap = east_box[0] - west_box[2]
                faces = west_orientation == "FN" and east_orientation == "N" and abs(gap - PIN_CHANNEL) <= GRID
                shown = f"{ORIENTATIONS.get(west_orientation, west_orientation)}/{ORIENTATIONS.get(east_orientation, east_orientation)}, {gap:.3f} um"
                label = f"u_buffer{index} banks {first} and {first + 1} facing" if banks == 1 \
                    else f"u_buffer{index} bank {bank} macros {first} and {first + 1} facing"
                table.add(label, shown, f"MY/R0, {PIN_CHANNEL:.0f} um", faces)
                if bank:
                    # the pin channel must lie exactly over bank 0's, so that the buses run straight through both rows
                    base_west, base_east = group[(0, first)][1][2], group[(0, first + 1)][1][0]
                    offset = max(abs(west_box[2] - base_west), abs(east_box[0] - base_east))
                    table.add(f"u_buffer{index} bank {bank} pin channel of macros {first} and {first + 1} on bank 0's",
                              f"{offset:.3f}", f"<= {GRID}", offset <= GRID + 1e-6, "um")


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
                elif master == arguments.port_module and pin.startswith("scan_in["):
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
            if kinds[owner] == arguments.port_module:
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
