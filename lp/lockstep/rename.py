#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Copy RTL builds side by side, each with its modules renamed by a prefix, for one simulation.")
parser.add_argument("--out", required=True, type=Path, help="folder of the renamed copies")
parser.add_argument("--shared", nargs="*", default=[], type=Path,
                    help="models that both builds use unrenamed (cells, macros)")
parser.add_argument("--copy", nargs="+", action="append", required=True, metavar=("PREFIX", "SOURCE"),
                    help="a prefix and the build's files or folders (a folder gives its *.sv)")
arguments = parser.parse_args()

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"\b(?:module|macromodule)\s+(\w+)")
PACKAGE = re.compile(r"\bpackage\s+(\w+)\s*;")


def fail(message):
    sys.exit(f"rename: {message}")


def sources(items):
    files = []
    for item in map(Path, items):
        if item.is_dir():
            files += sorted(item.glob("*.sv"))
        elif item.is_file():
            files.append(item)
        else:
            fail(f"{item} does not exist")
    if not files:
        fail(f"no sources in {' '.join(items)}")
    return files


shared = {}
for path in arguments.shared:
    if not path.is_file():
        fail(f"{path} does not exist")
    shared[path.name] = path.read_bytes()

prefixes = [copy[0] for copy in arguments.copy]
if len(set(prefixes)) != len(prefixes) or any(len(copy) < 2 for copy in arguments.copy):
    fail("each copy needs its own prefix and at least one source")

# modules and packages of each build
builds = []
packages = {}
for prefix, *items in arguments.copy:
    modules = {}
    files = []
    for path in sources(items):
        text = path.read_text()
        if path.name in shared:
            if path.read_bytes() != shared[path.name]:
                fail(f"{path} differs from the shared {path.name}")
            continue
        code = COMMENT.sub(" ", text)
        declared = MODULE.findall(code)
        package_names = PACKAGE.findall(code)
        if package_names and declared:
            fail(f"{path} holds both a package and modules")
        for name in package_names:
            if name in packages and packages[name][0].read_bytes() != path.read_bytes():
                fail(f"package {name} differs between {packages[name][0]} and {path}")
            packages.setdefault(name, (path, text))
        if package_names:
            continue
        for name in declared:
            if name in modules:
                fail(f"module {name} is declared in both {modules[name]} and {path}")
            modules[name] = path
        files.append((path, text))
    if not modules:
        fail(f"the sources of {prefix} declare no module")
    builds.append((prefix, modules, files))

# renamed copies
arguments.out.mkdir(parents=True, exist_ok=True)
listing = [str(path) for path in arguments.shared]

for name, (path, text) in packages.items():
    target = arguments.out / "shared" / path.name
    target.parent.mkdir(exist_ok=True)
    target.write_bytes(path.read_bytes())
    listing.append(str(target))

for prefix, modules, files in builds:
    names = re.compile(r"\b(" + "|".join(sorted(map(re.escape, modules), key=len, reverse=True)) + r")\b")
    folder = arguments.out / prefix.rstrip("_")
    folder.mkdir(exist_ok=True)
    written = set()
    for path, text in files:
        target = folder / path.name
        if target in written:
            fail(f"two sources of {prefix} are named {path.name}")
        written.add(target)
        target.write_text(names.sub(lambda match: prefix + match.group(1), text))
        listing.append(str(target))
    print(f"rename: {prefix} {len(modules)} modules from {len(files)} files")

if packages:
    print(f"rename: shared packages {' '.join(packages)}")
(arguments.out / "sources.txt").write_text("\n".join(listing) + "\n")
