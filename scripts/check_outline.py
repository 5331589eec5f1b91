#!/usr/bin/env python3
"""Holds the outline and pins of a LEF abstract or routed DEF of rrb to a reference and to the pin order."""

import argparse
import re
import sys

TOLERANCE_UM = 0.0005
SHOWN = 12

# DEF orientation: where the corner (x, y) of a pin shape goes
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ordered(rect):
    x0, y0, x1, y1 = rect
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_lef(path, macro="rrb"):
    """Size and pins of one macro: (width, height), {pin: (direction, [(layer, rect)])}, in microns."""
    text = re.sub(r"#[^\n]*", " ", read_text(path))
    tokens = text.replace(";", " ; ").split()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends inside MACRO {macro}")
        position += 1
        return tokens[position - 1]

    def skip_statement(word):
        while word != ";":
            word = take()

    def numbers(count):
        try:
            return [float(take()) for _ in range(count)]
        except ValueError:
            raise Unreadable(f"{path}: a number expected near token {position}")

    while True:
        if position >= len(tokens):
            raise Unreadable(f"{path}: no MACRO {macro}")
        if take() == "MACRO" and take() == macro:
            break

    size = None
    pins = {}
    while True:
        word = take()
        if word == "SIZE":
            width, = numbers(1)
            if take() != "BY":
                raise Unreadable(f"{path}: SIZE without BY")
            height, = numbers(1)
            size = (width, height)
            skip_statement(take())
        elif word == "ORIGIN":
            origin = numbers(2)
            if origin != [0.0, 0.0]:
                raise Unreadable(f"{path}: ORIGIN {origin} is not handled")
            skip_statement(take())
        elif word == "PIN":
            name = take()
            direction = None
            shapes = []
            while True:
                word = take()
                if word == "END":
                    if take() != name:
                        raise Unreadable(f"{path}: pin {name} not closed by its own END")
                    break
                if word == "DIRECTION":
                    direction = take()
                    skip_statement(take())
                elif word == "PORT":
                    layer = None
                    while True:
                        word = take()
                        if word == "END":
                            break
                        if word == "LAYER":
                            layer = take()
                            skip_statement(take())
                        elif word == "RECT":
                            if layer is None:
                                raise Unreadable(f"{path}: pin {name} has a RECT without a LAYER")
                            if position < len(tokens) and tokens[position] == "MASK":
                                take()
                                take()
                            shapes.append((layer, ordered(numbers(4))))
                            skip_statement(take())
                        elif word in ("POLYGON", "VIA"):
                            raise Unreadable(f"{path}: pin {name} has a {word}, which is not handled")
                        else:
                            skip_statement(word)
                else:
                    skip_statement(word)
            if name in pins:
                raise Unreadable(f"{path}: pin {name} written twice")
            pins[name] = (direction, shapes)
        elif word == "OBS":
            while take() != "END":
                pass
        elif word == "END":
            if take() != macro:
                raise Unreadable(f"{path}: MACRO {macro} not closed by its own END")
            break
        else:
            skip_statement(word)

    if size is None:
        raise Unreadable(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        raise Unreadable(f"{path}: MACRO {macro} has no pins")
    return size, pins


def read_def(path):
    """Die size and pins of a DEF, as read_lef gives them; the die must start at the origin."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")
    dbu = float(units.group(1))

    corners = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    if len(corners) != 4:
        raise Unreadable(f"{path}: DIEAREA is not a rectangle")
    x0, y0, x1, y1 = ordered(corners)
    if (x0, y0) != (0, 0):
        raise Unreadable(f"{path}: the die starts at ({x0 / dbu}, {y0 / dbu}), not at the origin")
    size = (x1 / dbu, y1 / dbu)

    pins = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: cannot read the pin entry {' '.join(words[:8])!r}")
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        if re.search(r"\+\s*(POLYGON|VIA)\b", entry):
            raise Unreadable(f"{path}: pin {name} has a polygon or via, which is not handled")
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*\s*"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place:
                continue
            if place.group(3) not in ORIENT:
                raise Unreadable(f"{path}: pin {name} has the orientation {place.group(3)}")
            turn = ORIENT[place.group(3)]
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *values in layers:
                a0, b0, a1, b1 = (int(value) for value in values)
                (p0, q0), (p1, q1) = turn(a0, b0), turn(a1, b1)
                shapes.append((layer, ordered(((p0 + x) / dbu, (q0 + y) / dbu, (p1 + x) / dbu, (q1 + y) / dbu))))
        if name in pins:
            raise Unreadable(f"{path}: pin {name} written twice")
        pins[name] = (direction, shapes)

    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS gives {section.group(1)} pins, {len(pins)} read")
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return size, pins


def read_reference(path):
    size = None
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            if words[0] == "size" and len(words) == 3:
                size = (float(words[1]), float(words[2]))
            elif words[0] == "pin" and len(words) == 8:
                name, direction, layer = words[1:4]
                known = pins.setdefault(name, (direction, []))
                if known[0] != direction:
                    raise ValueError
                known[1].append((layer, tuple(float(value) for value in words[4:8])))
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read {line.strip()!r}")
    if size is None or not pins:
        raise Unreadable(f"{path}: no size or no pins")
    return size, pins


def read_pin_order(path):
    """Sections of the pin order: [(edge, layer, [pin, ...])], bus ranges expanded in the written order."""
    edges = {"south", "north", "west", "east"}
    sections = []
    seen = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] in edges:
            if len(words) != 2:
                raise Unreadable(f"{path}:{number}: a section line is an edge and a layer")
            sections.append((words[0], words[1], []))
            continue
        if not sections:
            raise Unreadable(f"{path}:{number}: pins before the first section")
        for word in words:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                names = [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            elif re.fullmatch(r"\w+(\[\d+\])?", word):
                names = [word]
            else:
                raise Unreadable(f"{path}:{number}: cannot read {word!r}")
            for name in names:
                if name in seen:
                    raise Unreadable(f"{path}: {name} is written twice")
                seen.add(name)
            sections[-1][2].extend(names)
    if not seen:
        raise Unreadable(f"{path}: no pins")
    return sections


def text_rect(rect):
    return " ".join(f"{value:.3f}" for value in rect)


def compare(size, pins, reference, label):
    failures = []
    reference_size, reference_pins = reference
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(size, reference_size)):
        failures.append(f"size {size[0]:.3f} x {size[1]:.3f} in the {label}, "
                        f"{reference_size[0]:.3f} x {reference_size[1]:.3f} in the reference")

    for name in sorted(set(reference_pins) - set(pins), key=natural):
        failures.append(f"pin {name}: missing from the {label}")
    for name in sorted(set(pins) - set(reference_pins), key=natural):
        failures.append(f"pin {name}: in the {label}, not in the reference")

    compared = sorted(set(pins) & set(reference_pins), key=natural)
    for name in compared:
        direction, shapes = pins[name]
        reference_direction, reference_shapes = reference_pins[name]
        if direction != reference_direction:
            failures.append(f"pin {name}: direction {direction} in the {label}, {reference_direction} in the reference")
        layers = sorted({layer for layer, _ in shapes})
        reference_layers = sorted({layer for layer, _ in reference_shapes})
        if layers != reference_layers:
            failures.append(f"pin {name}: layer {' '.join(layers) or 'none'} in the {label}, "
                            f"{' '.join(reference_layers)} in the reference")
            continue
        for layer in layers:
            found = sorted(rect for shape_layer, rect in shapes if shape_layer == layer)
            wanted = sorted(rect for shape_layer, rect in reference_shapes if shape_layer == layer)
            if len(found) != len(wanted):
                failures.append(f"pin {name}: {len(found)} {layer} rectangles in the {label}, "
                                f"{len(wanted)} in the reference")
                continue
            for rect, reference_rect in zip(found, wanted):
                if any(abs(a - b) > TOLERANCE_UM for a, b in zip(rect, reference_rect)):
                    failures.append(f"pin {name}: {layer} {text_rect(rect)} in the {label}, "
                                    f"{text_rect(reference_rect)} in the reference")
                    break
    return compared, failures


def compare_order(size, pins, sections, label):
    width, height = size
    touches = {
        "south": lambda rect: abs(rect[1]) <= TOLERANCE_UM,
        "north": lambda rect: abs(rect[3] - height) <= TOLERANCE_UM,
        "west": lambda rect: abs(rect[0]) <= TOLERANCE_UM,
        "east": lambda rect: abs(rect[2] - width) <= TOLERANCE_UM,
    }
    failures = []
    compared = 0
    for edge, layer, names in sections:
        along = 0 if edge in ("south", "north") else 1
        last = None
        for name in names:
            if name not in pins:
                failures.append(f"pin {name}: in the pin order ({edge}), missing from the {label}")
                continue
            compared += 1
            shapes = pins[name][1]
            if not shapes or any(shape_layer != layer for shape_layer, _ in shapes):
                layers = " ".join(sorted({shape_layer for shape_layer, _ in shapes})) or "none"
                failures.append(f"pin {name}: layer {layers} in the {label}, {layer} in the pin order")
                continue
            if not all(touches[edge](rect) for _, rect in shapes):
                failures.append(f"pin {name}: not on the {edge} edge of the {label}")
                continue
            centre = min((rect[along] + rect[along + 2]) / 2 for _, rect in shapes)
            if last is not None and centre <= last[1]:
                failures.append(f"pin {name}: at {centre:.3f} on the {edge} edge, not past {last[0]} at {last[1]:.3f}")
            last = (name, centre)
    return compared, failures


def main():
    parser = argparse.ArgumentParser()
    view = parser.add_mutually_exclusive_group(required=True)
    view.add_argument("--lef")
    view.add_argument("--def", dest="def_file")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--macro", default="rrb")
    args = parser.parse_args()

    try:
        if args.lef:
            label, (size, pins) = "LEF", read_lef(args.lef, args.macro)
        else:
            label, (size, pins) = "DEF", read_def(args.def_file)
        reference = read_reference(args.reference)
        sections = read_pin_order(args.pin_order)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    print(f"{args.lef or args.def_file}: die {size[0]:.3f} x {size[1]:.3f}, {len(pins)} pins, "
          f"{sum(len(shapes) for _, shapes in pins.values())} pin rectangles")
    compared, failures = compare(size, pins, reference, label)
    print(f"reference {args.reference}: {len(compared)} pins compared")
    in_order, order_failures = compare_order(size, pins, sections, label)
    print(f"pin order {args.pin_order}: {in_order} pins compared")
    failures += order_failures

    for failure in failures[:SHOWN]:
        print("FAIL " + failure)
    if len(failures) > SHOWN:
        print(f"FAIL and {len(failures) - SHOWN} more")
    print(f"outline check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
