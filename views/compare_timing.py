#!/usr/bin/env python3
"""Port slacks and clock insertion of the Liberty abstract in a wrapper against those of the routed block."""
import argparse
import math
import re
import sys

# A slack difference is the difference of the port's setup, hold or clock-to-output time. 2 ps is the tighter
# reading of "1% or 2 ps" for every time, and for the insertion, whose value is at hand, both are applied.
PORT_LIMIT_PS = 2.0
INSERTION_LIMIT_PS = 2.0
INSERTION_LIMIT_PCT = 1.0
CHECKS = {"input": ("setup", "hold"), "output": ("late clock-to-output", "early clock-to-output")}


class TableError(Exception):
    pass


def read_table(path):
    ports = {}
    insertion = {}
    clock_ports = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("port", "clock_port") and len(words) == 5:
                ports[words[1]] = (words[2], slack(words[3]), slack(words[4]))
                if words[0] == "clock_port":
                    clock_ports.add(words[1])
            elif words[0] == "insertion" and len(words) == 5:
                insertion[(words[1], words[2])] = (float(words[3]), float(words[4]))
            else:
                raise TableError(f"{path}: unread line: {line.rstrip()}")
    if not ports or not insertion:
        raise TableError(f"{path}: no ports or no insertion")
    return ports, insertion, clock_ports


def slack(text):
    if text.upper() in ("INF", "-INF"):
        return math.inf
    value = float(text)
    return math.inf if abs(value) >= 1e29 else value


def held_ports(sdc):
    """Ports under case analysis in the SDC."""
    held = set()
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+(\{[^}]*\}|\S+?)\]", line)
            if match:
                held.update(match.group(1).strip("{}").split())
    return held


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(mode, corner, block_path, abstract_path, sdc):
    block, block_insertion, clock_ports = read_table(block_path)
    abstract, abstract_insertion, _ = read_table(abstract_path)
    held = held_ports(sdc)
    failures = []
    groups = {}
    worst = {}

    for port, (direction, *block_slacks) in sorted(block.items()):
        if port in clock_ports or port in held:
            continue
        if direction not in CHECKS:
            failures.append(f"{port}: direction {direction}")
            continue
        if port not in abstract:
            failures.append(f"{port}: missing from the abstract")
            continue
        abstract_slacks = abstract[port][1:]
        if all(math.isinf(value) for value in block_slacks):
            failures.append(f"{port}: untimed in the block")
            continue
        entry = groups.setdefault(group_of(port), {"direction": direction, "bits": 0, "worst": [None, None]})
        entry["bits"] += 1
        for index, (ours, theirs) in enumerate(zip(block_slacks, abstract_slacks)):
            check = CHECKS[direction][index]
            if math.isinf(ours) and math.isinf(theirs):
                continue
            if math.isinf(ours) != math.isinf(theirs):
                failures.append(f"{port} {check}: slack {ours} in the block, {theirs} in the abstract")
                continue
            difference = theirs - ours
            found = entry["worst"][index]
            if found is None or abs(difference) > abs(found[0]):
                entry["worst"][index] = (difference, port, ours, theirs)
            kind = check.split()[-1] if direction == "output" else check
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, port)
            if abs(difference) > PORT_LIMIT_PS:
                failures.append(f"{port} {check}: slack {ours:.2f} ps in the block, {theirs:.2f} ps in the "
                                f"abstract ({difference:+.2f})")
    for port in sorted(set(abstract) - set(block)):
        failures.append(f"{port}: in the abstract only")

    lines = [f"{mode} {corner}: {block_path} against {abstract_path}",
             f"{'ports':<16} {'bits':>4}  {'dir':<6} {'setup / late':>22} {'hold / early':>22}  result"]
    for name, entry in sorted(groups.items()):
        cells = []
        for found in entry["worst"]:
            cells.append("untimed" if found is None else f"{found[0]:+6.2f} ({found[2]:8.1f})")
        over = any(found is not None and abs(found[0]) > PORT_LIMIT_PS for found in entry["worst"])
        lines.append(f"{name:<16} {entry['bits']:>4}  {entry['direction']:<6} {cells[0]:>22} {cells[1]:>22}  "
                     f"{'FAIL' if over else 'ok'}")
    lines.append("(difference in ps, abstract less block, with the block's slack)")
    if held:
        lines.append("held by case analysis: " + " ".join(sorted(held & set(block))))

    lines.append(f"{'insertion':<16} {'edge':<5} {'block early':>11} {'late':>8} {'abstract':>9} {'late':>8}  result")
    for key, (early, late) in sorted(block_insertion.items()):
        if key not in abstract_insertion:
            failures.append(f"insertion of {key[0]} ({key[1]}): missing from the abstract")
            continue
        their_early, their_late = abstract_insertion[key]
        result = "ok"
        for ours, theirs in ((early, their_early), (late, their_late)):
            limit = max(INSERTION_LIMIT_PS, INSERTION_LIMIT_PCT / 100 * abs(ours))
            if "insertion" not in worst or abs(theirs - ours) > abs(worst["insertion"][0]):
                worst["insertion"] = (theirs - ours, key[0])
            if abs(theirs - ours) > limit:
                result = "FAIL"
                failures.append(f"insertion of {key[0]} ({key[1]}): {ours:.1f} ps in the block, {theirs:.1f} ps "
                                "in the abstract")
        lines.append(f"{key[0]:<16} {key[1]:<5} {early:>11.1f} {late:>8.1f} {their_early:>9.1f} {their_late:>8.1f}  "
                     f"{result}")
    summary = ", ".join(f"{kind} {value[0]:+.2f} ps ({value[1]})" for kind, value in sorted(worst.items()))
    lines.append(f"worst difference: {summary}")
    lines += [f"FAIL {failure}" for failure in failures[:30]]
    if len(failures) > 30:
        lines.append(f"FAIL ... {len(failures) - 30} more")
    lines.append(f"{mode} {corner}: {len(failures)} failures")
    return lines, len(failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=5, action="append", required=True,
                        metavar=("MODE", "CORNER", "BLOCK", "ABSTRACT", "SDC"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    text = []
    failures = 0
    for mode, corner, block, abstract, sdc in args.run:
        try:
            lines, count = compare(mode, corner, block, abstract, sdc)
        except (OSError, ValueError, TableError) as error:
            lines, count = [f"{mode} {corner}: cannot compare: {error}"], 1
        text += lines + [""]
        failures += count
    text.append(f"views timing check: {len(args.run)} runs, {failures} failures")
    with open(args.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
