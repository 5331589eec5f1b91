#!/usr/bin/env python3
"""SDC of one mode for the views: runtime, standalone or check."""
import argparse
import re
import sys

REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
VARIABLE = re.compile(r"^set\s+(\w+)\s+(\[.*\])$", re.S)
BUDGET = re.compile(r"\{\*\}\$(\w+)((?:\s+-(?:max|min|rise|fall|add_delay|clock_fall))*)\s+(-?\d+(?:\.\d+)?)(?=\s)")


class SdcError(Exception):
    pass


def commands(text):
    """Comments, blank lines and whole commands, with brackets and braces balanced."""
    items = []
    pending = []
    depth = 0
    for line in text.splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            items.append(line)
            continue
        pending.append(line)
        depth += line.count("[") + line.count("{") - line.count("]") - line.count("}")
        if depth < 0:
            raise SdcError("unbalanced brackets at: " + line.strip())
        if depth == 0 and not line.endswith("\\"):
            items.append("\n".join(pending))
            pending = []
    if pending:
        raise SdcError("unfinished command: " + pending[0].strip())
    return items


def one_line(command):
    return re.sub(r"\s*\\?\n\s*", " ", command).strip()


def read_means(specs):
    """Mean clock arrivals by corner, from CORNER=FILE with lines 'CLOCK MEAN_PS'."""
    means = {}
    for spec in specs:
        corner, _, path = spec.partition("=")
        if not path:
            raise SdcError("expected CORNER=FILE, got " + spec)
        table = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 2:
                    raise SdcError(f"{path}: unread line: {line.rstrip()}")
                table[fields[0]] = float(fields[1])
        if not table:
            raise SdcError(f"{path}: no clocks")
        means[corner] = table
    return means


def runtime(items):
    """The SDC as it is, but with no driving cell on the clock ports."""
    out = []
    changed = 0
    for item in items:
        if item.startswith("set_driving_cell") and item.rstrip().endswith("[all_inputs]"):
            item = item.rstrip()[: -len("[all_inputs]")] + "[all_inputs -no_clocks]"
            changed += 1
        out.append(item)
    if not changed:
        raise SdcError("no set_driving_cell on [all_inputs] found")
    return out


def resolve(items, means, corner=None):
    """Nothing sourced and no variables left; with a corner, the budgets as numbers from the clock edge."""
    variables = {}
    references = {}
    out = []
    for item in items:
        if not item.strip() or item.lstrip().startswith("#"):
            out.append(item)
            continue
        command = one_line(item)
        if command.startswith("source "):
            continue
        match = REFERENCE.match(command)
        if match:
            name, clock = match.groups()
            references[name] = clock
            if corner:
                out.append(f"# {clock}: mean arrival {means[corner][clock]:.1f} ps at the port registers at {corner},")
                out.append("# added to the input budgets below and taken off the output budgets")
            else:
                arrivals = ", ".join(f"{means[at][clock]:.1f} ps at {at}" for at in means)
                out.append(f"# {clock}: the budgets below count from the ideal clock edge. In the routed block "
                           "the mean")
                out.append(f"# arrival at the port registers, from the clock pin, is {arrivals}.")
            continue
        match = VARIABLE.match(command)
        if match:
            name, value = match.groups()
            variables[name] = substitute(value, variables)
            continue

        def budget(found):
            name, options, value = found.groups()
            if name not in references:
                raise SdcError(f"{{*}}${name} is no clock reference: {command}")
            clock = references[name]
            if corner:
                # An input arrives that much after the mean arrival, and an output is captured then.
                mean = means[corner][clock]
                value = f"{float(value) + (mean if command.startswith('set_input_delay') else -mean):.3f}"
            return f"-clock {clock}{options} {value}"

        command = substitute(BUDGET.sub(budget, command), variables)
        # A Liberty abstract holds the clock insertion in its arcs, so the check times port bounds with latency.
        if corner and command.startswith("set_max_delay") and "[get_ports" in command:
            command = command.replace(" -ignore_clock_latency", "")
        if "$" in command:
            raise SdcError("unresolved variable in: " + command)
        out.append(command)
    return out


def substitute(text, variables):
    def value(found):
        name = found.group(1)
        if name not in variables:
            raise SdcError(f"unknown variable ${name} in: {text}")
        return variables[name]
    return re.sub(r"(?<!\{\*\})\$(\w+)", value, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("runtime", "standalone", "check"))
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--means", action="append", default=[], help="CORNER=FILE, from views/timing_model.tcl")
    parser.add_argument("--corner", help="the corner of a check SDC")
    parser.add_argument("--layout", default="the routed block", help="the routed block's folder, for the header")
    args = parser.parse_args()

    try:
        with open(args.source) as handle:
            items = commands(handle.read())
        if args.kind == "runtime":
            lines = [f"# Run-time copy of {args.source} by views/sdc.py: no driving cell on the clock ports"]
            lines += runtime(items)
        else:
            means = read_means(args.means)
            if not means:
                raise SdcError("no mean arrivals given")
            if args.kind == "check" and args.corner not in means:
                raise SdcError(f"no mean arrivals at corner {args.corner}")
            lines = [f"# Generated by views/sdc.py from {args.source} and the clock arrivals of {args.layout};"
                     " do not edit"]
            lines += resolve(items, means, args.corner if args.kind == "check" else None)
    except (OSError, ValueError, SdcError) as error:
        print(f"{args.source}: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
