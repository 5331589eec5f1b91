#!/usr/bin/env python3
"""Fails on any instance of a cell that has a timing arc from one of its own outputs."""

import argparse
import glob
import gzip
import re
import sys
from collections import Counter

SHOWN = 5

# One Liberty statement a match: a group header, a closing brace, or a simple or complex attribute
LIBERTY_TOKEN = re.compile(r"""
    (?:\s|\\\n|/\*.*?\*/)*
    (?:
        (?P<group>\w+)\s*\((?P<names>[^)]*)\)\s*\{
      | (?P<close>\})
      | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"\n]*?)\s*(?:;|\n)
      | (?P<complex>\w+)\s*\((?:"[^"]*"|[^)"])*\)\s*;?
      | (?P<end>\Z)
    )""", re.S | re.X)

VERILOG_SKIP = {"module", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam", "specify", "timescale"}
VERILOG_INSTANCE = re.compile(
    r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


def unquote(text):
    return text.strip().strip('"').strip()


def library_cells(path):
    """Cells of one Liberty file with an arc from an output, {cell: [(pin, related output)]}, and every cell name."""
    text = read_text(path)
    stack = []
    cells = {}
    cell = None
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            rest = text[position:position + 200].lstrip()
            line = text.count("\n", 0, position + len(text[position:position + 200]) - len(rest)) + 1
            raise Unreadable(f"{path}:{line}: cannot parse Liberty near {rest[:60]!r}")
        position = match.end()
        if match.group("end") is not None:
            break

        if match.group("group"):
            kind = match.group("group")
            names = [unquote(name) for name in match.group("names").split(",") if unquote(name)]
            stack.append(kind)
            if kind == "cell":
                if len(stack) != 2 or not names:
                    raise Unreadable(f"{path}: cell group out of place")
                cell = {"name": names[0], "directions": {}, "arcs": []}
                pins = []
            elif kind in ("pin", "bus", "bundle") and cell is not None and stack[-2] == "cell":
                pins = names
            elif kind == "timing" and cell is not None and stack[-2] in ("pin", "bus", "bundle"):
                cell["arcs"].append((list(pins), []))
        elif match.group("close"):
            if not stack:
                raise Unreadable(f"{path}: unbalanced closing brace")
            kind = stack.pop()
            if kind == "cell":
                cells[cell["name"]] = cell
                cell = None
        elif match.group("simple") and cell is not None:
            attribute = match.group("simple")
            if attribute == "direction" and stack[-1] in ("pin", "bus", "bundle") and len(stack) == 3:
                for pin in pins:
                    cell["directions"][pin] = unquote(match.group("value"))
            elif attribute == "related_pin" and stack[-1] == "timing" and cell["arcs"]:
                cell["arcs"][-1][1].extend(unquote(match.group("value")).split())

    if stack:
        raise Unreadable(f"{path}: {len(stack)} groups left open at the end")

    found = {}
    for name, cell in cells.items():
        outputs = {pin for pin, direction in cell["directions"].items() if direction in ("output", "inout")}
        arcs = sorted({(pin, related) for pins, relateds in cell["arcs"] for pin in pins
                       for related in relateds if related in outputs})
        if arcs:
            found[name] = arcs
    return found, set(cells)


def netlist_instances(path):
    """(instance, cell) of every cell instance in a flat structural Verilog netlist."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    instances = []
    modules = 0
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0].startswith("`"):
            continue
        if words[0] in VERILOG_SKIP:
            modules += words[0] == "module"
            continue
        match = VERILOG_INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"{path}: cannot parse the statement {' '.join(statement.split())[:80]!r}")
        instances.append((match.group(2), match.group(1)))
    if modules == 0:
        raise Unreadable(f"{path}: no module")
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True, help="glob patterns of the standard-cell Liberty files")
    parser.add_argument("--netlist", action="append", required=True)
    args = parser.parse_args()

    try:
        paths = []
        for pattern in args.libs:
            matched = sorted(glob.glob(pattern))
            if not matched:
                raise Unreadable(f"no Liberty file matches {pattern}")
            paths += [path for path in matched if path not in paths]

        flagged = {}
        known = set()
        for path in paths:
            found, names = library_cells(path)
            if not names:
                raise Unreadable(f"{path}: no cell")
            known |= names
            flagged.update(found)
        print(f"libraries: {len(paths)} files, {len(known)} cells, {len(flagged)} with an arc from an output")
        for name, arcs in sorted(flagged.items()):
            print(f"  {name}: " + ", ".join(f"{related} to {pin}" for pin, related in arcs))

        # The kit's full adder has such an arc (CON to SN), so an empty list means the parser missed it.
        if not any(name.startswith("FAx1_") for name in flagged):
            raise Unreadable("no arc from an output found in the libraries, not even in FAx1")

        failures = 0
        for path in args.netlist:
            instances = netlist_instances(path)
            hits = [(instance, cell) for instance, cell in instances if cell in flagged]
            by_cell = Counter(cell for _, cell in hits)
            others = Counter(cell for _, cell in instances if cell not in known)
            print(f"{path}: {len(instances)} instances, {len(hits)} of cells with an arc from an output"
                  + (" (" + ", ".join(f"{cell} {count}" for cell, count in sorted(by_cell.items())) + ")"
                     if hits else ""))
            if others:
                print("  not in the libraries: " + ", ".join(f"{cell} {count}" for cell, count in sorted(others.items())))
            if hits:
                failures += 1
                shown = ", ".join(f"{instance} ({cell})" for instance, cell in hits[:SHOWN])
                more = f" and {len(hits) - SHOWN} more" if len(hits) > SHOWN else ""
                print(f"FAIL {path}: sign-off timing drops the arcs from an output of {shown}{more}")
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    print(f"cell arc check: {failures} of {len(args.netlist)} netlists fail")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
