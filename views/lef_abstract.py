#!/usr/bin/env python3
"""LEF abstract of the block, with its routing layers closed over the die except at the pins."""
import argparse
import re
import sys

ROUTING_CLOSED = ["M%d" % level for level in range(1, 8)]


class LefError(Exception):
    pass


def read_tech(path):
    """Width and spacing of each routing layer, in microns."""
    layers = {}
    name = None
    in_table = False
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                name = words[1]
                layers[name] = {}
                in_table = False
            elif words[0] == "END" and name is not None and words[1:] == [name]:
                name = None
            elif name is not None:
                rule = layers[name]
                if words[0] == "TYPE":
                    rule["type"] = words[1]
                elif words[0] == "WIDTH" and "width" not in rule and not in_table:
                    rule["width"] = float(words[1])
                elif words[0] == "SPACING" and len(words) >= 2 and "spacing" not in rule:
                    rule["spacing"] = float(words[1])
                elif words[0] == "SPACINGTABLE":
                    in_table = True
                elif in_table and words[0] == "WIDTH" and float(words[1]) == 0.0 and "spacing" not in rule:
                    rule["spacing"] = float(words[2])
    routing = {layer: rule for layer, rule in layers.items() if rule.get("type") == "ROUTING"}
    for layer, rule in routing.items():
        if "width" not in rule or "spacing" not in rule:
            raise LefError(f"{path}: no width or spacing for {layer}")
    return routing


def parse_macro(text):
    """Header lines, pin blocks (text and shapes by layer) and obstruction lines of the one macro."""
    match = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not match:
        raise LefError("no MACRO")
    name, body = match.group(1), match.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise LefError("no SIZE")
    pins = []
    for pin in re.finditer(r"^(\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\2\s*$)", body, re.S | re.M):
        pins.append({"name": pin.group(2), "text": pin.group(1), "shapes": shapes(pin.group(1))})
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obstruction:
        raise LefError("no OBS")
    header = body[: body.index(pins[0]["text"])] if pins else body
    return {
        "name": name,
        "before": text[: match.start()],
        "after": text[match.end():],
        "header": header,
        "size": (float(size.group(1)), float(size.group(2))),
        "pins": pins,
        "obstruction": shapes(obstruction.group(1)),
    }


def shapes(text):
    found = {}
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            found.setdefault(layer, [])
        elif words[0] == "RECT":
            if layer is None:
                raise LefError("RECT without LAYER: " + line.strip())
            values = [float(value) for value in words[1:5]]
            found[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                 max(values[0], values[2]), max(values[1], values[3])))
        elif words[0] == "POLYGON":
            raise LefError("polygons are not handled: " + line.strip())
    return found


def subtract(width, height, holes):
    """The die less the holes, as rectangles: slabs across one axis, merged where neighbours match."""
    best = None
    for flip in (False, True):
        if flip:
            rects = [(y0, x0, y1, x1) for x0, y0, x1, y1 in holes]
            pieces = slabs(height, width, rects)
            pieces = [(y0, x0, y1, x1) for x0, y0, x1, y1 in pieces]
        else:
            pieces = slabs(width, height, holes)
        if best is None or len(pieces) < len(best):
            best = pieces
    return best


def slabs(width, height, holes):
    edges = sorted({0.0, width} | {x for hole in holes for x in (hole[0], hole[2])})
    open_rects = {}
    pieces = []
    for left, right in zip(edges, edges[1:]):
        if right - left <= 1e-9:
            continue
        covered = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right - 1e-9 and hole[2] > left + 1e-9)
        free = []
        bottom = 0.0
        for low, high in covered:
            if low > bottom + 1e-9:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height - 1e-9:
            free.append((bottom, height))
        still_open = {}
        for interval in free:
            start = open_rects.pop(interval, left)
            still_open[interval] = start
        for (low, high), start in open_rects.items():
            pieces.append((start, low, left, high))
        open_rects = still_open
    for (low, high), start in open_rects.items():
        pieces.append((start, low, width, high))
    return pieces


def grow(rect, by, width, height):
    x0, y0, x1, y1 = rect
    return (max(0.0, x0 - by), max(0.0, y0 - by), min(width, x1 + by), min(height, y1 + by))


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="write_abstract_lef -bloat_occupied_layers of the routed block")
    parser.add_argument("tech", help="the kit's technology LEF")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        routing = read_tech(args.tech)
        with open(args.raw) as handle:
            macro = parse_macro(handle.read())
        width, height = macro["size"]
        missing = [layer for layer in ROUTING_CLOSED if layer not in macro["obstruction"]]
        if missing:
            raise LefError("the abstract leaves open: " + " ".join(missing))
        holes = {}
        for pin in macro["pins"]:
            for layer, rects in pin["shapes"].items():
                if layer not in routing:
                    raise LefError(f"pin {pin['name']} on {layer}, which is no routing layer")
                holes.setdefault(layer, []).extend(
                    grow(rect, routing[layer]["spacing"], width, height) for rect in rects)

        # write_abstract_lef -bloat_occupied_layers closes every layer in use over the pins too. Each pin is opened
        # again by its layer's spacing, and the obstruction takes the layer's minimum width for spacing, so that
        # the only track left open at a pin is its own.
        lines = ["  OBS"]
        counts = {}
        for layer, rects in macro["obstruction"].items():
            if layer in routing:
                rects = subtract(width, height, holes.get(layer, []))
                lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {number(routing[layer]['width'])} ;")
            else:
                lines.append(f"    LAYER {layer} ;")
            counts[layer] = len(rects)
            lines += [f"      RECT {' '.join(number(value) for value in rect)} ;" for rect in rects]
        lines.append("  END")
    except (OSError, ValueError, LefError) as error:
        print(f"{args.raw}: {error}", file=sys.stderr)
        return 1

    text = (macro["before"] + f"MACRO {macro['name']}\n" + macro["header"].lstrip("\n")
            + "".join(pin["text"] + "\n" for pin in macro["pins"])
            + "\n".join(lines) + f"\nEND {macro['name']}\n" + macro["after"].lstrip("\n"))
    text = "# Generated by views/lef_abstract.py from write_abstract_lef of the routed block\n" + text
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: {len(macro['pins'])} pins; obstruction rectangles by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
