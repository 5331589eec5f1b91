#!/usr/bin/env python3
"""Expected lengths and parities of the scan chains of a final netlist, or a copy with one chain cut."""

import argparse
import re
import sys

CHAIN_COUNT = 32

CHAIN_LINE = re.compile(
    r"^\s*(\d+)\s+(\S+)\s+(\d+)\s+flops\s+(\d+)\s+falling\s+first\s+(\S+)\s+last\s+(\S+)\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def plain(name):
    return name.replace("\\", "").strip()


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            index = int(match.group(1))
            if index in chains:
                raise ValueError(f"{path}:{number}: chain {index} listed twice")
            chains[index] = {
                "domain": match.group(2),
                "length": int(match.group(3)),
                "falling": int(match.group(4)),
                "first": plain(match.group(5)),
                "last": plain(match.group(6)),
            }
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ValueError(f"{path}: chains {sorted(chains)} instead of 0 to {CHAIN_COUNT - 1}")
    return chains


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find(");")
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text, start + 2):
        cell, name = match.group(1), plain(match.group(2))
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = {"cell": cell, "pins": pins, "span": match.span(3)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return text, instances, drivers


def trace(index, instances, drivers):
    """Walk back from scan_out[index] to a scan input port: the flops in shift order and the inversions."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net.startswith("scan_in["):
            source = int(net[len("scan_in["):-1])
            if source != index:
                raise ValueError(f"reaches scan_in[{source}]")
            break
        if net in seen:
            raise ValueError(f"loops at net {net}")
        seen.add(net)
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        name, pin = drivers[net]
        cell = instances[name]["cell"]
        pins = instances[name]["pins"]
        if re.match(r"^SDF[HL]x", cell) and pin == "QN":
            flops.append((name, cell))
            inversions += 1
            net = pins.get("SI", "")
        elif re.match(r"^(BUF|HB)", cell):
            net = pins.get("A", "")
        elif re.match(r"^(INV|CKINV)", cell):
            inversions += 1
            net = pins.get("A", "")
        else:
            raise ValueError(f"net {net} is driven by {name} ({cell}), not by a scan flop, buffer or inverter")
    flops.reverse()
    return flops, inversions


def expect(arguments):
    chains = read_chain_list(arguments.chains)
    _, instances, drivers = read_netlist(arguments.netlist)
    faults = 0
    lengths = []
    inverted = []
    with open(arguments.report, "w") as report:
        for index in range(CHAIN_COUNT):
            listed = chains[index]
            problems = []
            try:
                flops, inversions = trace(index, instances, drivers)
                falling = sum(1 for _, cell in flops if cell.startswith("SDFL"))
                if len(flops) != listed["length"]:
                    problems.append(f"{len(flops)} flops in the netlist, {listed['length']} listed")
                if falling != listed["falling"]:
                    problems.append(f"{falling} falling-edge flops in the netlist, {listed['falling']} listed")
                if flops and (flops[0][0] != listed["first"] or flops[-1][0] != listed["last"]):
                    problems.append(f"ends {flops[0][0]} and {flops[-1][0]} differ from the list")
                edges = "".join("L" if cell.startswith("SDFL") else "H" for _, cell in flops)
                if "HL" in edges:
                    problems.append("a falling-edge flop follows a rising-edge flop")
            except ValueError as error:
                # Every listed flop is then taken to invert once, so that the flush still runs and shows the break.
                problems.append(f"trace from scan_out[{index}] fails: {error}")
                inversions = listed["length"]
            lengths.append(listed["length"])
            inverted.append(inversions % 2)
            state = "ok" if not problems else "FAULT " + "; ".join(problems)
            report.write(f"chain {index:2d} {listed['domain']:8s} {listed['length']:4d} flops "
                         f"inverted {inversions % 2}  {state}\n")
            faults += bool(problems)

    with open(arguments.include, "w") as include:
        include.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        include.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};\n")
        include.write("localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{" +
                      ", ".join(f"1'b{bit}" for bit in inverted) + "};\n")

    print(f"scan chains: {CHAIN_COUNT} listed, {sum(lengths)} flops, {faults} with a fault in the netlist")
    return 1 if faults else 0


def cut(arguments):
    """Copy the netlist with the SI pin of the middle flop of one chain tied low."""
    text, instances, drivers = read_netlist(arguments.netlist)
    flops, _ = trace(arguments.chain, instances, drivers)
    name, cell = flops[len(flops) // 2]
    begin, end = instances[name]["span"]
    pins = text[begin:end]
    cut_pins, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", pins)
    if count != 1:
        raise SystemExit(f"{name} has {count} SI connections")
    with open(arguments.output, "w") as handle:
        handle.write(text[:begin] + cut_pins + text[end:])
    print(f"chain {arguments.chain}: SI of flop {len(flops) // 2} of {len(flops)} ({name}, {cell}) tied low")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    expect_command = commands.add_parser("expect")
    expect_command.add_argument("--netlist", required=True)
    expect_command.add_argument("--chains", required=True)
    expect_command.add_argument("--include", required=True)
    expect_command.add_argument("--report", required=True)
    cut_command = commands.add_parser("cut")
    cut_command.add_argument("--netlist", required=True)
    cut_command.add_argument("--chain", type=int, required=True)
    cut_command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        return expect(arguments) if arguments.command == "expect" else cut(arguments)
    except (OSError, ValueError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
