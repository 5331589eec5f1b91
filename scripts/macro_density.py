#!/usr/bin/env python3
"""Cell density in the channels between facing macros, from a DEF and the kit's LEFs."""
import argparse
import glob
import os
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    components = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
    if units is None or not components:
        sys.exit(f"{path}: no units or no placed components")
    return units, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--macro", default="fakeram7_128x64")
    parser.add_argument("--limit", type=float, default=0.90, help="highest density allowed in a channel")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(args.platform, "lef", f"{args.macro}.lef"))
    sizes = lef_sizes(lefs)
    if args.macro not in sizes:
        sys.exit(f"no LEF size for {args.macro}")
    units, components = read_def(args.def_file)
    width, height = sizes[args.macro]

    macros = [(x / units, y / units, orient) for _, master, x, y, orient in components if master == args.macro]
    cells = []
    for name, master, x, y, _ in components:
        if master == args.macro:
            continue
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        cell_width, cell_height = sizes[master]
        cells.append((x / units, y / units, cell_width, cell_height))

    # A channel runs from the east edge of an MY macro to the west edge of the R0 macro level with it.
    channels = []
    for x, y, orient in macros:
        if orient not in ("FN", "MY"):
            continue
        partners = [px for px, py, po in macros if po == "N" and abs(py - y) < 0.01 and px > x]
        if not partners:
            continue
        channels.append((x + width, y, min(partners), y + height))
    if len(channels) != len(macros) // 2:
        sys.exit(f"found {len(channels)} channels for {len(macros)} macros")

    worst = 0.0
    print(f"{'channel (x, y um)':<22} {'width':>6} {'cells um2':>10} {'density':>8}")
    for x0, y0, x1, y1 in sorted(channels, key=lambda box: (box[1], box[0])):
        area = 0.0
        for cx, cy, cw, ch in cells:
            overlap_x = max(0.0, min(x1, cx + cw) - max(x0, cx))
            overlap_y = max(0.0, min(y1, cy + ch) - max(y0, cy))
            area += overlap_x * overlap_y
        density = area / ((x1 - x0) * (y1 - y0))
        worst = max(worst, density)
        print(f"({x0:7.2f}, {y0:6.2f})      {x1 - x0:6.2f} {area:10.1f} {density:8.1%}")
    verdict = "ok" if worst <= args.limit else "MISS"
    print(f"highest channel density {worst:.1%} (limit {args.limit:.0%}) {verdict}")
    return 0 if verdict == "ok" else 1


if __name__ == "__main__":
    sys.exit(main())
