import re
from pathlib import Path

from check_table import CannotRun, need

PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def read_masters(paths):
    """{master: (class, width, height, {pin: direction})} from LEF files, sizes in um."""
    masters = {}
    for path in paths:
        name, kind, size, pins, pin = None, "", None, {}, None
        for line in Path(need(path, "LEF")).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, kind, size, pins, pin = words[1], "", None, {}, None
            elif not name:
                continue
            elif words[:1] == ["CLASS"] and pin is None:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                pins[pin] = words[1]
            elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                pins.pop(pin, None)
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", name]:
                if size is None:
                    raise CannotRun(f"{path}: {name} has no SIZE")
                masters[name] = (kind, *size, pins)
                name = None
    if not masters:
        raise CannotRun("the LEF files hold no cell")
    return masters


def _section(text, name, path):
    match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}\b", text, re.M | re.S)
    if not match:
        return 0, []
    statements = [" ".join(part.split()) for part in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise CannotRun(f"{path}: {name} declares {match.group(1)} and holds {len(statements)}")
    return int(match.group(1)), statements


def _clean(name):
    return name.replace("\\", "")


def read_components(path):
    """[(instance, master)] from the COMPONENTS section of a DEF."""
    text = Path(need(path, "DEF")).read_text()
    declared, statements = _section(text, "COMPONENTS", path)
    if not declared:
        raise CannotRun(f"{path} has no components")
    return [(_clean(words[1]), words[2]) for words in (statement.split() for statement in statements)]


class Layout:
    """The parts of a DEF that the floorplan and scan checks read, in um."""

    def __init__(self, path):
        text = Path(need(path, "DEF")).read_text()
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise CannotRun(f"{path} gives no units or no rectangular die area")
        scale = float(units.group(1))
        self.die = tuple(int(value) / scale for value in die.groups())

        self.rows = []
        for match in re.finditer(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
            x, y, columns, lines, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / scale, y / scale, columns, lines, step_x / scale, step_y / scale))

        self.components = []
        for statement in _section(text, "COMPONENTS", path)[1]:
            words = statement.split()
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4)) if placed else None
            self.components.append((_clean(words[1]), words[2], location))

        self.pins = []
        for statement in _section(text, "PINS", path)[1]:
            words = statement.split()
            use = re.search(r"\+ USE (\w+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            layers = re.findall(r"\+ LAYER (\w+)", statement)
            location = (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None
            self.pins.append((_clean(words[1]), use.group(1) if use else "SIGNAL", layers, location))

        self.nets = {}
        self.wire_layers = {}
        for statement in _section(text, "NETS", path)[1]:
            words = statement.split()
            self.nets[_clean(words[1])] = [(_clean(owner), _clean(pin))
                                          for owner, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])]
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", statement):
                self.wire_layers[layer] = self.wire_layers.get(layer, 0) + 1

        self.supply_layers = {}
        for statement in _section(text, "SPECIALNETS", path)[1]:
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\w+)", statement):
                self.supply_layers[layer] = self.supply_layers.get(layer, 0) + 1


def logic_cells(components, masters):
    """The standard cells that are not taps, fill or decap, as (instance, master, area in um2)."""
    cells = []
    for component in components:
        instance, master = component[0], component[1]
        if master not in masters:
            raise CannotRun(f"no LEF gives the cell {master} of {instance}")
        kind, width, height, _ = masters[master]
        if kind.startswith("CORE") and not kind.startswith(PHYSICAL):
            cells.append((instance, master, width * height))
    return cells


def level_inputs(specs):
    """LEVEL:DEF arguments as [(level, path)]."""
    pairs = []
    for spec in specs:
        level, separator, path = spec.partition(":")
        if not separator or not re.fullmatch(r"\w+", level):
            raise CannotRun(f"{spec} is not LEVEL:DEF")
        pairs.append((level, path))
    return pairs
