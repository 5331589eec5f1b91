#!/usr/bin/env python3
"""The LEF abstract against the routed DEF: outline, pins and obstructions."""
import argparse
import re
import sys

from lef_abstract import LefError, grow, parse_macro, read_tech, subtract

CLOSED = ["M%d" % level for level in range(1, 8)]

# DEF orientation: where (x, y) of a shape goes
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Die area and pins of a DEF, in database units: {name: (direction, [(layer, rect)])}."""
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        text = []
        in_pins = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise LefError("DIEAREA is not a rectangle: " + line.strip())
                die = tuple(values)
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                text.append(line)
    if units is None or die is None or not in_pins:
        raise LefError(f"{path}: no UNITS, DIEAREA or PINS")

    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise LefError("unread pin entry: " + " ".join(words[:8]))
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise LefError(f"pin {name} is not placed")
            x, y = int(place.group(1)), int(place.group(2))
            turn = ORIENT[place.group(3)]
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in corners)
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                shapes.append((layer, (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)))
        if not shapes:
            raise LefError(f"pin {name} has no shapes")
        pins[name] = (direction, sorted(shapes))
    return units, die, pins


def side(rects, die):
    """The die edge that a pin's shapes touch: W, E, S or N, or 'inside'."""
    x0, y0, x1, y1 = die
    touches = set()
    for _, (a, b, c, d) in rects:
        if a <= x0:
            touches.add("W")
        if c >= x1:
            touches.add("E")
        if b <= y0:
            touches.add("S")
        if d >= y1:
            touches.add("N")
    return "".join(sorted(touches)) or "inside"


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("tech", help="the kit's technology LEF, for the spacing around pins")
    args = parser.parse_args()

    failures = []
    try:
        units, die, def_pins = read_def(args.def_file)
        routing = read_tech(args.tech)
        with open(args.lef) as handle:
            macro = parse_macro(handle.read())
    except (OSError, ValueError, KeyError, LefError) as error:
        print(f"cannot compare: {error}")
        return 1

    def dbu(value):
        return int(round(value * units))

    # Outline
    width, height = macro["size"]
    lef_die = (0, 0, dbu(width), dbu(height))
    print(f"outline: DEF {die}, LEF {lef_die}")
    if lef_die != die:
        failures.append(f"outline: LEF {lef_die}, DEF {die}")

    # Pins
    lef_pins = {}
    for pin in macro["pins"]:
        direction = re.search(r"DIRECTION\s+(\w+)", pin["text"])
        rects = sorted((layer, tuple(dbu(value) for value in rect))
                       for layer, found in pin["shapes"].items() for rect in found)
        lef_pins[pin["name"]] = (direction.group(1) if direction else "INOUT", rects)
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name}: in the LEF, not in the DEF")
    compared = 0
    sides = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_shapes = def_pins[name]
        lef_direction, lef_shapes = lef_pins[name]
        compared += 1
        layers = sorted({layer for layer, _ in def_shapes})
        def_side, lef_side = side(def_shapes, die), side(lef_shapes, lef_die)
        sides[def_side] = sides.get(def_side, 0) + 1
        if def_direction != lef_direction:
            failures.append(f"pin {name}: direction {lef_direction} in the LEF, {def_direction} in the DEF")
        if sorted({layer for layer, _ in lef_shapes}) != layers:
            failures.append(f"pin {name}: layers {sorted({layer for layer, _ in lef_shapes})} in the LEF, "
                            f"{layers} in the DEF")
        elif def_side != lef_side:
            failures.append(f"pin {name}: side {lef_side} in the LEF, {def_side} in the DEF")
        elif def_shapes != lef_shapes:
            moved = [rect for rect in lef_shapes if rect not in def_shapes][:1]
            failures.append(f"pin {name}: shapes differ, LEF {moved} not in the DEF")
    print(f"pins: {compared} compared; by side: " + ", ".join(f"{key} {count}" for key, count in sorted(sides.items())))

    # Obstructions: no pin covered, and M1 to M7 open only around the pins
    obstruction = macro["obstruction"]
    for layer in CLOSED:
        if layer not in obstruction:
            failures.append(f"obstruction: none on {layer}")
    for name, (_, shapes) in lef_pins.items():
        for layer, rect in shapes:
            for blocked in obstruction.get(layer, []):
                if overlap(rect, tuple(dbu(value) for value in blocked)):
                    failures.append(f"pin {name}: covered by an obstruction on {layer}")
                    break
    for layer in CLOSED:
        if layer not in obstruction:
            continue
        opened = sum(float(dbu(x1) - dbu(x0)) * (dbu(y1) - dbu(y0))
                     for x0, y0, x1, y1 in subtract(width, height, obstruction[layer]))
        allowed = 0.0
        for pin in macro["pins"]:
            for x0, y0, x1, y1 in pin["shapes"].get(layer, []):
                g0, h0, g1, h1 = grow((x0, y0, x1, y1), routing[layer]["spacing"], width, height)
                allowed += dbu(g1 - g0) * dbu(h1 - h0)
        print(f"{layer}: {opened / units ** 2:.3f} um2 open, {allowed / units ** 2:.3f} um2 around its pins")
        if opened > allowed + 1:
            failures.append(f"obstruction: {layer} has {opened / units ** 2:.3f} um2 open, more than the "
                            f"{allowed / units ** 2:.3f} um2 around its pins")

    for failure in failures[:40]:
        print("FAIL " + failure)
    if len(failures) > 40:
        print(f"FAIL ... {len(failures) - 40} more")
    print(f"lef check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
