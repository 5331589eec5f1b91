# Swaps two unlike inputs of the gate that feeds an output register, in a copy of a netlist

import argparse
import re
import sys

from netlist import OUTPUT_PINS, Netlist, plain

PASSING = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^S?DF")
AND_OR = re.compile(r"^(AOI?|OAI?)\d")


def back_through_buffers(netlist, net):
    driver = netlist.driver.get(net)
    while driver is not None and PASSING.match(driver.cell):
        driver = netlist.driver.get(driver.pins.get("A"))
    return driver


def unlike_inputs(gate):
    # A1 and B of an AO21 play different parts; A and B of an AND2 do not, so plain gates are passed over.
    if not AND_OR.match(gate.cell):
        return None
    groups = {}
    for pin, net in gate.pins.items():
        if pin in OUTPUT_PINS:
            continue
        match = re.fullmatch(r"([A-Z])(\d*)", pin)
        if match is None:
            return None
        groups.setdefault(match.group(1), []).append(pin)
    letters = sorted(groups)
    if len(letters) < 2:
        return None
    first = groups[letters[0]][0]
    last = groups[letters[-1]][0]
    if gate.pins[first] == gate.pins[last]:
        return None
    return first, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("mutant")
    parser.add_argument("--names", required=True, help="file for the names that the difference should show")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    for port in netlist.outputs:
        register = back_through_buffers(netlist, port)
        if register is None or not FLOP.match(register.cell):
            continue
        gate = back_through_buffers(netlist, register.pins.get("D"))
        if gate is None:
            continue
        pair = unlike_inputs(gate)
        if pair is None:
            continue

        first, last = pair
        pins = dict(gate.pins)
        pins[first], pins[last] = pins[last], pins[first]
        with open(arguments.mutant, "w") as handle:
            handle.write(netlist.replace(gate, pins))
        with open(arguments.names, "w") as handle:
            handle.write(f"{plain(register.name)}\n{port}\n")
        print(f"mutant: {plain(gate.name)} ({gate.cell}) with {first} and {last} swapped, "
              f"before register {plain(register.name)} and output {port}")
        return 0

    print("mutant: no output register behind an AND-OR gate with unlike inputs", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
