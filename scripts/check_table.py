import sys
from pathlib import Path


class CannotRun(Exception):
    pass


class Table:
    def __init__(self, name, report):
        self.name = name
        self.report = Path(report)
        self.rows = []
        self.notes = []

    def add(self, figure, value, limit, passed, unit=""):
        unit = f" {unit}" if unit else ""
        self.rows.append((figure, f"{value}{unit}", f"{limit}{unit}" if limit != "" else "", "pass" if passed else "FAIL"))

    def note(self, text):
        self.notes.append(text)

    def text(self):
        header = ("figure", "value", "limit", "result")
        widths = [max(len(row[column]) for row in [header, *self.rows]) for column in range(4)]
        lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *self.rows]]
        return "\n".join([*lines, *self.notes])

    def finish(self):
        if not self.rows:
            self.cannot_run("no figure was measured")
        failed = sum(row[3] == "FAIL" for row in self.rows)
        verdict = f"{self.name}: {'FAIL' if failed else 'PASS'} ({failed} of {len(self.rows)} figures over their limit)"
        text = f"{self.text()}\n{verdict}\n"
        self.report.parent.mkdir(parents=True, exist_ok=True)
        self.report.write_text(text)
        print(text, end="")
        sys.exit(1 if failed else 0)

    def cannot_run(self, reason):
        text = f"{self.text()}\n{self.name}: FAIL, cannot run: {reason}\n" if self.rows else f"{self.name}: FAIL, cannot run: {reason}\n"
        self.report.parent.mkdir(parents=True, exist_ok=True)
        self.report.write_text(text)
        print(text, end="", file=sys.stderr)
        sys.exit(2)


def run(name, report, body):
    """Call body(table); a CannotRun, a missing file or an unparsed line fails the check."""
    table = Table(name, report)
    try:
        body(table)
    except CannotRun as error:
        table.cannot_run(str(error))
    except (OSError, ValueError, KeyError, IndexError) as error:
        table.cannot_run(f"{type(error).__name__}: {error}")
    table.finish()


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path
