#!/usr/bin/env python3
"""Liberty abstract with the paths that the abstract writer leaves out.

The writer does not follow a cell arc from one output pin to another (FAx1 CON to SN), so an input whose worst
path passes such an arc gets a setup or hold arc that is too short (runs/views-seventh.rst). For each input
that reaches those pins, the block's worst slack through them (port_timing.tcl, THROUGH table) is set against
the raw abstract's slack in the same wrapper session; where the abstract reads more slack, that input's setup
or hold constraint tables are raised by the difference. Every other arc is copied as it is.
"""
import argparse
import math
import re
import sys

# Differences under this are rounding of the tables, and are left alone
THRESHOLD_PS = 0.05


class ModelError(Exception):
    pass


def number(text):
    if text.upper() in ("INF", "-INF"):
        return math.inf
    value = float(text)
    return math.inf if abs(value) >= 1e29 else value


def read_through(path):
    through = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "through" or len(words) != 4:
                raise ModelError(f"{path}: unread line: {line.rstrip()}")
            through[words[1]] = (number(words[2]), number(words[3]))
    return through


def read_abstract(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("port", "clock_port") and len(words) == 5:
                ports[words[1]] = (number(words[3]), number(words[4]))
            elif words[0] == "insertion" and len(words) == 5:
                continue
            else:
                raise ModelError(f"{path}: unread line: {line.rstrip()}")
    if not ports:
        raise ModelError(f"{path}: no ports")
    return ports


def pin_block(text, name):
    """Start and end of the pin group of one port (bus bits are written as pin groups too)."""
    match = re.search(r'^\s*pin\("?%s"?\)\s*\{' % re.escape(name), text, re.M)
    if not match:
        raise ModelError(f"no pin {name} in the abstract")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
    raise ModelError(f"pin {name}: unbalanced braces")


def raise_checks(block, kind, amount):
    """Add amount (ps) to every constraint table of the timing groups of this kind (setup or hold)."""
    count = 0
    out = []
    position = 0
    for group in re.finditer(r"timing\(\)\s*\{", block):
        if group.start() < position:
            continue
        depth = 0
        for end in range(group.end() - 1, len(block)):
            if block[end] == "{":
                depth += 1
            elif block[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = block[group.start():end + 1]
        if re.search(r"timing_type\s*:\s*%s_(rising|falling)\s*;" % kind, body):
            def shift(values):
                return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                              lambda m: f"{float(m.group(0)) + amount:.6g}", values.group(0))
            new_body, tables = re.subn(r'values\((?:\s*"[^"]*"\s*,?\s*\\?)+\)', shift, body)
            if not tables:
                raise ModelError(f"a {kind} group without values")
            count += tables
            body = new_body
        out.append(block[position:group.start()])
        out.append(body)
        position = end + 1
    out.append(block[position:])
    return "".join(out), count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw", help="the writer's abstract")
    parser.add_argument("through", help="the block's slack through output-to-output arcs, by input")
    parser.add_argument("abstract", help="port slacks of the raw abstract in its wrapper")
    parser.add_argument("model", help="the abstract to write")
    parser.add_argument("--report", required=True, help="the corrections made, one a line")
    args = parser.parse_args()
    try:
        with open(args.raw) as handle:
            text = handle.read()
        through = read_through(args.through)
        abstract = read_abstract(args.abstract)
        lines = [f"# {args.model}: constraint tables raised where the block's paths through output-to-output "
                 f"arcs read less slack than the raw abstract ({len(through)} inputs reach such arcs)"]
        for port, (block_setup, block_hold) in sorted(through.items()):
            if port not in abstract:
                raise ModelError(f"{port}: missing from the abstract's table")
            abstract_setup, abstract_hold = abstract[port]
            for kind, block_slack, abstract_slack in (("setup", block_setup, abstract_setup),
                                                      ("hold", block_hold, abstract_hold)):
                if math.isinf(block_slack):
                    continue
                if math.isinf(abstract_slack):
                    raise ModelError(f"{port}: the abstract has no {kind} arc, the block has a path")
                gap = abstract_slack - block_slack
                if gap <= THRESHOLD_PS:
                    continue
                start, end = pin_block(text, port)
                block, tables = raise_checks(text[start:end], kind, gap)
                if not tables:
                    raise ModelError(f"{port}: no {kind} tables to raise")
                text = text[:start] + block + text[end:]
                lines.append(f"raised {port} {kind} {gap:+.2f} ps in {tables} tables "
                             f"(block through the arcs {block_slack:.2f} ps, raw abstract {abstract_slack:.2f} ps)")
        with open(args.model, "w") as handle:
            handle.write(text)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
    except (OSError, ModelError) as error:
        print(f"correct_model: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
