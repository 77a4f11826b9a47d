#!/usr/bin/env python3
import argparse
import bisect
import json
import math
import re
import struct
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Windows of each layout that the sign-off command's DRC draws have checked.")
parser.add_argument("--rst", action="store_true", help="print the summary as a reStructuredText list-table")
parser.add_argument("runs", nargs="+", help="SEED:FOLDER of each drc run, with 0 for the default draw")
arguments = parser.parse_args()

# the sign-off command's window edge and margin on ASAP7
WINDOW_UM, MARGIN_UM = 10.0, 0.6

# A window file holds every shape whose box touches the window with its margin, and the shapes of
# the nearest tap. Every eighth shape is read to keep a top folder near a minute.
EVERY = 8

BOUNDARY, PATH, SREF, AREF, TEXT, XY, ENDEL, BOX, UNITS, BGNSTR = 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x10, 0x11, 0x2D, 0x03, 0x05


class Refused(Exception):
    pass


def gds_real(data):
    value = int.from_bytes(data[1:8], "big") / 2 ** 56 * 16 ** ((data[0] & 0x7F) - 64)
    return -value if data[0] & 0x80 else value


def shape_boxes(path):
    """Box of every eighth shape of a flat GDS file, in um."""
    data = path.read_bytes()
    header = struct.Struct(">HB").unpack_from
    at, size, micron, structures, boxes, shape, seen = 0, len(data), None, 0, [], False, 0
    while at < size:
        if at + 4 > size:
            raise Refused(f"{path} ends inside a record")
        length, kind = header(data, at)
        if length < 4 or at + length > size:
            raise Refused(f"{path} has a bad record at byte {at}")
        if kind == XY:
            seen += shape
            if shape and seen % EVERY == 0:
                points = struct.unpack_from(f">{(length - 4) // 4}i", data, at + 4)
                xs, ys = points[0::2], points[1::2]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
        elif kind in (BOUNDARY, PATH, BOX):
            shape = True
        elif kind in (ENDEL, TEXT):
            shape = False
        elif kind == UNITS:
            micron = gds_real(data[at + 12:at + 20]) * 1e6
        elif kind == BGNSTR:
            structures += 1
        elif kind in (SREF, AREF):
            raise Refused(f"{path} places cells, and only flat window files are read")
        at += length
    if micron is None or structures != 1 or not boxes:
        raise Refused(f"{path} is no GDS file of one cell with shapes")
    return [tuple(value * micron for value in box) for box in boxes]


def die_area(definition):
    with definition.open() as lines:
        units = None
        for line in lines:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = int(match.group(1))
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                if units is None:
                    break
                return tuple(int(value) / units for value in match.groups())
            elif line.startswith("COMPONENTS"):
                break
    raise Refused(f"{definition} gives no rectangular DIEAREA with its units")


class Grid:
    def __init__(self, die):
        left, bottom, right, top = die
        self.die = die
        self.columns = math.ceil((right - left) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((top - bottom) / WINDOW_UM - 1e-9)
        self.xs = [left + (right - left) * i / self.columns for i in range(self.columns + 1)]
        self.ys = [bottom + (top - bottom) * j / self.rows for j in range(self.rows + 1)]

    def __eq__(self, other):
        return self.die == other.die

    def size(self):
        return self.columns * self.rows

    def square(self, x, y):
        column, row = bisect.bisect_right(self.xs, x) - 1, bisect.bisect_right(self.ys, y) - 1
        if 0 <= column < self.columns and 0 <= row < self.rows:
            return column, row
        return None

    def box(self, square):
        column, row = square
        return self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1]

    def text(self):
        return (f"{self.columns} x {self.rows} = {self.size()} windows of "
                f"{self.xs[1] - self.xs[0]:.3f} x {self.ys[1] - self.ys[0]:.3f} um")


def window_of(grid, path):
    """The square whose zone every shape touches, the tap's aside."""
    boxes = shape_boxes(path)
    votes = {}
    for left, bottom, right, top in boxes:
        if (square := grid.square((left + right) / 2, (bottom + top) / 2)) is not None:
            votes[square] = votes.get(square, 0) + 1
    misses = []
    for square in sorted(votes, key=lambda square: -votes[square])[:9]:
        left, bottom, right, top = grid.box(square)
        reach = MARGIN_UM + 1e-6
        outside = sum(box[2] < left - reach or box[0] > right + reach or box[3] < bottom - reach or box[1] > top + reach
                      for box in boxes)
        misses.append((outside, square))
    misses.sort()

    # the tap's few shapes may lie outside; any other square must miss a tenth of the shapes
    if not misses or misses[0][0] > len(boxes) / 100 or len(misses) > 1 and misses[1][0] < len(boxes) / 10:
        raise Refused(f"cannot tell which window {path} holds (shapes outside the best zones: {misses[:2]} of {len(boxes)})")
    return misses[0][1]


class Run:
    def __init__(self, seed, folder):
        self.seed, self.folder = seed, folder
        try:
            report = json.loads((folder / "report.json").read_text())
            self.name, self.top = report["name"], report["top"]
            self.gds = tuple(sorted((path, digest) for path, digest in report["inputs"].items() if path.endswith(".gds")))
            drc = report["checks"]["drc"]
            items = {item["name"]: item for item in drc["items"]}
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Refused(f"{folder} holds no readable drc report ({type(error).__name__}: {error})")
        if not self.gds:
            raise Refused(f"{folder}/report.json names no GDS among its inputs")
        if items.get("deck", {}).get("status") != "pass":
            raise Refused(f"the deck did not run in {folder} ({items.get('deck', {}).get('text', 'no deck item')})")
        self.status = drc["status"]
        self.findings = [f"{name}: {item.get('text', '')}" for name, item in items.items() if item["status"] != "pass"]
        drawn = [re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
        drawn = [match for match in drawn if match]

        self.grid = Grid(die_area(folder / "layout" / "final.def"))
        files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        count, total = (int(drawn[0].group(1)), int(drawn[0].group(2))) if drawn else (self.grid.size(), self.grid.size())
        if total != self.grid.size():
            raise Refused(f"{folder} reports {total} windows, but its die gives {self.grid.text()}")
        if len(files) != count or [path.stem for path in files] != [f"window{at}" for at in range(count)]:
            raise Refused(f"{folder} reports {count} windows, but its drc folder holds {len(files)} window files")
        for path in files:
            log, markers = path.with_suffix(".log"), path.with_suffix(".lyrdb")
            if not markers.is_file():
                raise Refused(f"{markers} is missing")
            if not log.is_file() or "DECK FINISHED" not in log.read_text(errors="replace"):
                raise Refused(f"{log} does not show the deck finished")
        self.files, self.items = files, items

    def read_windows(self):
        self.windows = {}
        for path in self.files:
            square = window_of(self.grid, path)
            if square in self.windows:
                raise Refused(f"{path} and {self.windows[square]} hold the same window {square}")
            self.windows[square] = path
        self.violations = self.read_violations()

    def read_violations(self):
        """Markers of each broken rule, with the windows that hold them."""
        rules = [name[5:] for name, item in self.items.items() if name.startswith("rule/") and item["status"] != "pass"]
        found = {rule: set() for rule in rules}
        if not rules:
            return found
        listed = self.folder / "drc" / "violations.txt"
        if not listed.is_file():
            raise Refused(f"{listed} is missing, but rules {', '.join(rules)} are broken")
        for line in listed.read_text().splitlines():
            rule, *box = line.split()
            if rule in found:
                left, bottom, right, top = map(float, box)
                if (square := self.grid.square((left + right) / 2, (bottom + top) / 2)) is not None:
                    found[rule].add(square)
        return found


def squares_text(grid, squares):
    by_row = {}
    for column, row in sorted(squares, key=lambda square: (square[1], square[0])):
        by_row.setdefault(row, []).append(column)
    return "; ".join(f"row {row}: columns {', '.join(map(str, columns))}" for row, columns in by_row.items())


def read_runs():
    runs = []
    for spec in arguments.runs:
        seed, colon, folder = spec.partition(":")
        if not colon or not seed.isdigit():
            raise Refused(f"{spec} is not SEED:FOLDER")
        folder = Path(folder).resolve()
        if any(run.folder == folder for run in runs):
            raise Refused(f"{folder} is given twice")
        run = Run(int(seed), folder)
        for other in runs:
            if (other.name, other.gds) == (run.name, run.gds) and other.grid != run.grid:
                raise Refused(f"{run.folder} has the grid {run.grid.text()} over the die {run.grid.die}, "
                              f"but {other.folder} of the same layout has {other.grid.text()} over {other.grid.die}")
        runs.append(run)
    for run in runs:
        run.read_windows()
    return runs


def summarize(runs):
    layouts = {}
    for run in runs:
        layouts.setdefault((run.name, run.gds), []).append(run)
    rows = []
    for (name, gds), group in layouts.items():
        grid = group[0].grid
        draws = {}
        for run in group:
            if run.seed in draws and set(draws[run.seed]) != set(run.windows):
                raise Refused(f"{run.folder} and another run of seed {run.seed} drew different windows")
            draws[run.seed] = run.windows
        checked = set().union(*(run.windows for run in group))
        missed = sorted(set((i, j) for i in range(grid.columns) for j in range(grid.rows)) - checked)
        share = 100.0 * len(checked) / grid.size()
        seeds = sorted(draws)

        print(f"{name}: top cell {group[0].top}, " + ", ".join(f"{path} {digest[:12]}" for path, digest in gds))
        print(f"  grid {grid.text()}, x from {grid.die[0]:g} to {grid.die[2]:g} um, y from {grid.die[1]:g} to {grid.die[3]:g} um")
        print(f"  seeds read: {', '.join(map(str, seeds))} ({len(group)} folders)")
        for run in group:
            print(f"    seed {run.seed}: {len(run.windows)} windows, drc {run.status}, {run.folder}")
        print(f"  windows checked at least once: {len(checked)} of {grid.size()} ({share:.1f}%)")
        print(f"  never checked (column, row from the lower left): {squares_text(grid, missed) or 'none'}")
        broken = [(run, rule, squares) for run in group for rule, squares in run.violations.items()]
        for run, rule, squares in broken:
            print(f"  VIOLATION {rule} in {name}, seed {run.seed}, windows {squares_text(grid, squares)}, {run.folder}")
        for run in group:
            for finding in run.findings:
                if not finding.startswith("rule/"):
                    print(f"  FAILED ITEM {finding} in {name}, seed {run.seed}")
        if not broken and not any(run.findings for run in group):
            print("  violations: none")
        rules = sorted({rule for _, rule, _ in broken} | {finding.split(":")[0] for run in group for finding in run.findings
                                                           if not finding.startswith("rule/")})
        rows.append((name, grid.size(), len(checked), share, seeds, ", ".join(rules) or "none"))
    return rows


def print_table(rows):
    print()
    if arguments.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for cells in [("layout", "windows", "checked at least once", "share", "seeds", "rules broken"),
                      *((name, str(size), str(checked), f"{share:.1f}%", ", ".join(map(str, seeds)), rules)
                        for name, size, checked, share, seeds, rules in rows)]:
            print("\n".join(f"   {'*' if at == 0 else ' '} - {cell}" for at, cell in enumerate(cells)))
        return
    for name, size, checked, share, seeds, rules in rows:
        print(f"{name:16} {checked:4} of {size:4} windows {share:6.1f}%  {len(seeds):3} seeds  rules broken: {rules}")


try:
    rows = summarize(read_runs())
except Refused as error:
    print(f"drc_windows: FAIL, {error}", file=sys.stderr)
    sys.exit(2)
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"drc_windows: FAIL, {type(error).__name__}: {error}", file=sys.stderr)
    sys.exit(2)
print_table(rows)

# a broken rule is a finding of the deck, so it fails the count too
sys.exit(1 if any(rules != "none" for *_, rules in rows) else 0)
