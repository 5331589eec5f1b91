#!/usr/bin/env python3
"""Holds the placed layout of rrb and the layout settings to the floorplan and scan plan."""

import argparse
import os
import re
import sys
from collections import defaultdict

PLAN_UTILISATION = 0.62
UTILISATION_TOLERANCE = 0.01
PLAN_HALO_UM = 0.5
PLAN_CHANNEL_UM = 12.0
PLAN_CHAINS = 32
TOP_SIGNAL_LAYER = "M7"
ORIENTATIONS = {"N": "R0", "FN": "MY"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASSING_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
MUX_INSTANCE = re.compile(r"u_(\w+)_mux[./]")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file, in microns."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    layout = {"dbu": dbu, "die": tuple(int(value) / dbu for value in die.groups())}

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / dbu, int(y) / dbu, (int(x) + int(count_x) * int(step_x)) / dbu))
    layout["rows"] = rows

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) / dbu for value in halo.groups()) if halo else None,
        }
    layout["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no PINS")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        if re.search(r"\+ USE (POWER|GROUND)", rest):
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
        }
    layout["pins"] = pins

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no NETS")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
        nets[name] = {"members": members, "layers": layers}
    layout["nets"] = nets
    return layout


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_settings(path):
    """The plain 'set name value' lines of the layout settings."""
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_pin_order(path):
    edges = {}
    order = []
    edge = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        header = re.match(r"^(south|north|west|east)\s+(M\d)$", line)
        if header:
            edge = header.group(1)
            edges[edge] = header.group(2)
            continue
        if edge is None:
            raise Unreadable(f"{path}:{number}: pins before the first edge")
        for word in line.split():
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                order += [(f"{bus.group(1)}[{bit}]", edge) for bit in range(first, last + step, step)]
            else:
                order.append((word, edge))
    return edges, order


class Report:
    """A failed item whose key (floorplan/NAME, spaces as underscores) is a row of the pending list is
    printed as a listed miss and does not fail the run; a listed item that passes fails it, so that the
    row is removed."""

    def __init__(self, listed=()):
        self.failures = 0
        self.misses = 0
        self.listed = set(listed)

    def check(self, name, passed, detail):
        key = "floorplan/" + name.replace(" ", "_")
        if passed and key in self.listed:
            print(f"FAIL  {name}: {detail} (passes, but {key} is still listed as pending)")
            self.failures += 1
        elif passed:
            print(f"PASS  {name}: {detail}")
        elif key in self.listed:
            print(f"MISS  {name}: {detail} (listed as pending under {key})")
            self.misses += 1
        else:
            print(f"FAIL  {name}: {detail}")
            self.failures += 1


def read_pending(path):
    if not path:
        return set()
    keys = set()
    for line in read_text(path).splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#") and fields[0].startswith("floorplan/"):
            if len(fields) < 2 or not fields[1].strip():
                raise Unreadable(f"{path}: row {fields[0]} gives no figure and reason")
            keys.add(fields[0])
    return keys


def core_box(rows):
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows))


def check_utilisation(report, layout, sizes, settings, row_height):
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    planned = (float(settings.get("die_width", "nan")), float(settings.get("die_height", "nan")))
    report.check("fixed outline", abs(width - planned[0]) < 1e-6 and abs(height - planned[1]) < 1e-6,
                 f"die {width:.3f} x {height:.3f} um, settings {planned[0]:.3f} x {planned[1]:.3f} um")
    x0, y0, x1, y1 = core_box(layout["rows"])
    core_area = (x1 - x0) * (y1 + row_height - y0)
    cell_area = 0.0
    missing = set()
    for component in layout["components"].values():
        if component["master"] not in sizes:
            missing.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        cell_area += width * height
    if missing:
        raise Unreadable(f"no LEF size for {sorted(missing)[:5]}")
    measured = cell_area / core_area
    report.check("starting utilisation", abs(measured - PLAN_UTILISATION) <= UTILISATION_TOLERANCE,
                 f"{100 * measured:.2f}% of {core_area:.0f} um2 after the scan swap, plan 62% within a point "
                 "on the fixed outline")


def check_macros(report, layout, sizes, settings, site_width, row_height, master_name):
    macros = {name: c for name, c in layout["components"].items() if c["master"] == master_name}
    report.check("macro count", len(macros) == 36, f"{len(macros)} {master_name}")
    if not macros:
        return
    width, height = sizes[master_name]
    x0, y0, _, _ = core_box(layout["rows"])

    unplaced = [name for name, c in macros.items() if c["status"] not in ("FIXED", "PLACED")]
    report.check("macros placed", not unplaced, f"{len(unplaced)} unplaced")
    placed = {name: c for name, c in macros.items() if c["x"] is not None}

    turned = sorted(f"{name} {c['orient']}" for name, c in placed.items() if c["orient"] not in ORIENTATIONS)
    report.check("macro orientation", not turned,
                 "all R0 or MY" if not turned else f"{len(turned)} not R0 or MY, such as {turned[0]}")

    def on_grid(value, origin, grid):
        steps = (value - origin) / grid
        return abs(steps - round(steps)) < 1e-6

    off_grid = [name for name, c in placed.items()
                if not (on_grid(c["x"], x0, site_width) and on_grid(c["y"], y0, row_height))]
    report.check("macros on the placement grid", not off_grid, f"{len(off_grid)} off the site and row grid")

    planned_halo = float(settings.get("macro_halo", "nan"))
    halos = [max(c["halo"]) for c in placed.values() if c["halo"]]
    wide = [name for name, c in placed.items() if c["halo"] and max(c["halo"]) > PLAN_HALO_UM + 1e-9]
    report.check("macro halo", planned_halo <= PLAN_HALO_UM and not wide and len(halos) == len(placed),
                 f"settings {planned_halo} um, placed halos up to {max(halos, default=0):.3f} um on "
                 f"{len(halos)} of {len(placed)} macros, plan at most {PLAN_HALO_UM} um")

    # Rows keep out of every macro and its halo, and come up to the halo at the pin edges.
    intruding = []
    for name, c in placed.items():
        left, bottom = c["x"] - planned_halo + 1e-6, c["y"] - planned_halo + 1e-6
        right, top = c["x"] + width + planned_halo - 1e-6, c["y"] + height + planned_halo - 1e-6
        for row_x0, row_y, row_x1 in layout["rows"]:
            if row_x0 < right and row_x1 > left and row_y < top and row_y + row_height > bottom:
                intruding.append(name)
                break
    report.check("rows outside the macro keep-outs", not intruding, f"{len(intruding)} macros with rows inside")

    far = []
    for name, c in placed.items():
        edge = c["x"] if c["orient"] == "N" else c["x"] + width
        beside = [row for row in layout["rows"] if c["y"] <= row[1] < c["y"] + height]
        gaps = [edge - row[2] if c["orient"] == "N" else row[0] - edge for row in beside]
        gaps = [gap for gap in gaps if gap >= -1e-6]
        if not gaps or min(gaps) > PLAN_HALO_UM + site_width + 1e-6:
            far.append(name)
    report.check("rows up to the pin edges", not far,
                 f"{len(far)} macros whose pin edge has no row within {PLAN_HALO_UM} um and a site")

    # Facing pairs: an MY macro with an R0 macro across a channel of about 12 um
    unpaired = []
    channels = []
    for name, c in placed.items():
        if c["orient"] != "FN":
            continue
        partner = [other for other in placed.values() if other["orient"] == "N" and abs(other["y"] - c["y"]) < 1e-6
                   and 0 < other["x"] - (c["x"] + width) < 2 * PLAN_CHANNEL_UM]
        if not partner:
            unpaired.append(name)
            continue
        channels.append(min(other["x"] for other in partner) - (c["x"] + width))
    bad = [channel for channel in channels if abs(channel - PLAN_CHANNEL_UM) > 0.1]
    report.check("facing pairs", not unpaired and not bad and len(channels) == len(placed) // 2,
                 f"{len(channels)} pairs, channels {min(channels, default=0):.3f} to {max(channels, default=0):.3f} um"
                 f", {len(unpaired)} MY macros without an R0 partner")


def check_pins(report, layout, pin_order_path):
    edges, order = read_pin_order(pin_order_path)
    x0, y0, x1, y1 = layout["die"]
    listed = {name for name, _ in order}
    pins = layout["pins"]
    report.check("pin order covers the ports", listed == set(pins) and len(listed) == len(order),
                 f"{len(order)} listed, {len(pins)} ports, {len(set(pins) - listed)} not listed, "
                 f"{len(listed - set(pins))} not ports")

    def side(pin):
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        return min(distances, key=distances.get)

    wrong = [f"{name} on {side(pins[name])}" for name, edge in order
             if name in pins and pins[name]["x"] is not None and side(pins[name]) != edge]
    unplaced = [name for name, _ in order if name in pins and pins[name]["x"] is None]
    layers = [name for name, edge in order if name in pins and pins[name]["layer"] != edges[edge]]
    report.check("pin sides", not wrong and not unplaced,
                 f"{len(wrong)} on another edge{', such as ' + wrong[0] if wrong else ''}, {len(unplaced)} unplaced")
    report.check("pin layers", not layers, f"{len(layers)} on another layer than their edge's")

    out_of_order = 0
    for edge in edges:
        along = [pins[name]["x"] if edge in ("south", "north") else pins[name]["y"]
                 for name, pin_edge in order if pin_edge == edge and name in pins and pins[name]["x"] is not None]
        out_of_order += sum(1 for a, b in zip(along, along[1:]) if b <= a)
    report.check("pin order along the edges", out_of_order == 0, f"{out_of_order} pins out of order")


def check_layers(report, layout, settings):
    def bounds(value):
        match = re.match(r"^M(\d)-M(\d)$", value or "")
        return (int(match.group(1)), int(match.group(2))) if match else None

    signal = bounds(settings.get("signal_layers"))
    clock = bounds(settings.get("clock_layers"))
    top = int(TOP_SIGNAL_LAYER[1:])
    good = signal and clock and signal[1] == top and clock[1] <= top and signal[0] >= 1 and clock[0] >= 1
    report.check("routing layers", bool(good),
                 f"signal {settings.get('signal_layers')}, clock {settings.get('clock_layers')}, plan M1 to {TOP_SIGNAL_LAYER}")
    high = [name for name, net in layout["nets"].items()
            if any(re.match(r"^M(\d)$", layer) and int(layer[1:]) > top for layer in net["layers"])]
    report.check("no signal wires above M7", not high, f"{len(high)} nets")


def check_chains(report, layout, async_inputs):
    components = layout["components"]
    nets = layout["nets"]
    pin_net = {}
    driver = {}
    for name, net in nets.items():
        for instance, pin in net["members"]:
            pin_net[(instance, pin)] = name
            if instance == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver.setdefault(name, ("PIN", pin))
            elif pin in OUTPUT_PINS or pin.startswith("rd_out"):
                driver[name] = (instance, pin)
    loads = defaultdict(list)
    for (instance, pin), name in pin_net.items():
        if instance != "PIN" and pin not in OUTPUT_PINS and not pin.startswith("rd_out"):
            loads[name].append((instance, pin))

    def clock_domain(instance):
        inverted = False
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None, inverted
            cell, pin = source
            if cell == "PIN":
                return pin, inverted
            mux = MUX_INSTANCE.search(cell)
            if mux:
                return mux.group(1).upper(), inverted
            master = components[cell]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((cell, "CLK"))
            elif PASSING_CELLS.match(master):
                inverted ^= "INV" in master
                net = pin_net.get((cell, "A"))
            else:
                return None, inverted
        return None, inverted

    flops = {name: c for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    domains = {}
    falling = {}
    for name, c in flops.items():
        domain, inverted = clock_domain(name)
        domains[name] = domain
        falling[name] = (SCAN_FLOP.match(c["master"]).group(1) == "L") != inverted
    untraced = [name for name, domain in domains.items() if domain is None]
    report.check("flop clock domains", not untraced, f"{len(untraced)} of {len(flops)} flops without a traced clock")

    def first_stage(name):
        """Data from another domain or an asynchronous port within three logic cells, buffers aside."""
        pending = [(pin_net.get((name, "D")), 0)]
        seen = set()
        while pending and len(seen) < 4000:
            net, level = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None:
                continue
            cell, pin = source
            if cell == "PIN":
                if pin in async_inputs:
                    return True
                continue
            if cell in flops:
                if domains[cell] != domains[name]:
                    return True
                continue
            master = components[cell]["master"]
            if master.startswith("fakeram"):
                continue
            next_level = level if PASSING_CELLS.match(master) else level + 1
            if next_level <= 3:
                pending += [(pin_net[(cell, pin)], next_level) for pin in cell_inputs[cell]]
        return False

    cell_inputs = defaultdict(list)
    for (instance, pin) in pin_net:
        if instance != "PIN" and pin not in OUTPUT_PINS and not pin.startswith("rd_out"):
            cell_inputs[instance].append(pin)

    def next_hop(net, port_index):
        """The next scan flop or the chain's own scan_out, through buffers and inverters."""
        # Setup repair at placement can put long repeater chains between a chain's last flop and its port.
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                if ("PIN", f"scan_out[{port_index}]") in nets[current]["members"]:
                    return "end"
                shifted = [instance for instance, pin in loads.get(current, []) if pin == "SI" and instance in flops]
                if len(shifted) == 1:
                    return shifted[0]
                if len(shifted) > 1:
                    return None
                following += [pin_net[(instance, "Y")] for instance, pin in loads.get(current, [])
                              if pin == "A" and PASSING_CELLS.match(components[instance]["master"])
                              and (instance, "Y") in pin_net]
            frontier = following
        return None

    chains = []
    ports = sorted((p for p in layout["pins"] if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    for port in ports:
        index = port[8:-1]
        chain = []
        ended = None
        hop = next_hop(layout["pins"][port]["net"], index)
        while hop and hop != "end" and hop not in chain:
            chain.append(hop)
            net = pin_net.get((hop, "QN"))
            hop = next_hop(net, index) if net else None
        if hop == "end" and chain:
            ended = f"scan_out[{index}]"
        chains.append((port, chain, ended))

    complete = [chain for chain in chains if chain[2]]
    report.check("scan chains", len(complete) == PLAN_CHAINS,
                 f"{len(complete)} of {len(ports)} scan_in ports reach their scan_out through a chain, plan {PLAN_CHAINS}")
    stitched = {flop for _, chain, _ in complete for flop in chain}
    report.check("every flop in a chain", stitched == set(flops) and
                 sum(len(chain) for _, chain, _ in complete) == len(stitched),
                 f"{len(stitched)} of {len(flops)} flops stitched")
    mixed = [port for port, chain, _ in complete if len({domains[flop] for flop in chain}) != 1]
    sizes = defaultdict(int)
    for _, chain, _ in complete:
        if chain:
            sizes[domains[chain[0]]] += 1
    report.check("one clock domain per chain", not mixed,
                 f"{len(mixed)} mixed; chains per domain {dict(sorted(sizes.items()))}")
    late_falling = [port for port, chain, _ in complete
                    if any(not falling[a] and falling[b] for a, b in zip(chain, chain[1:]))]
    report.check("falling-edge flops first", not late_falling, f"{len(late_falling)} chains with a falling flop after a rising one")
    ending = [port for port, chain, _ in complete if chain and first_stage(chain[-1])]
    report.check("no chain ends on a synchroniser first stage", not ending, f"{len(ending)} chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/rrb", help="folder of the layout stages")
    parser.add_argument("--def", dest="placed", help="placed DEF (default: BUILD/9_detail_place.def)")
    parser.add_argument("--floorplan-def", help="DEF after the scan swap (default: BUILD/2_scan_swap.def)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--pending", help="pending list whose floorplan/ rows are listed misses")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    arguments = parser.parse_args()
    placed_path = arguments.placed or os.path.join(arguments.build, "9_detail_place.def")
    floorplan_path = arguments.floorplan_def or os.path.join(arguments.build, "2_scan_swap.def")

    try:
        report = Report(read_pending(arguments.pending))
    except Unreadable as error:
        print(f"ERROR  {error}")
        return 2
    try:
        settings = read_settings(arguments.settings)
        flavours = settings.get("flavours", "").split()
        if not flavours:
            raise Unreadable(f"{arguments.settings} names no cell flavours")
        lefs = [os.path.join(arguments.platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
        master_name = settings.get("macro_master", "fakeram7_128x64")
        lefs.append(os.path.join(arguments.platform, "lef", f"{master_name}.lef"))
        sizes = read_lef_sizes(lefs)
        site = re.search(r"SITE\s+\S+.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(lefs[0]), re.S)
        site_width, row_height = float(site.group(1)), float(site.group(2))
        floorplan = read_def(floorplan_path)
        placed = read_def(placed_path)
        async_inputs = set(settings.get("async_inputs", "").split())

        print(f"floorplan {floorplan_path}, placed {placed_path}")
        check_utilisation(report, floorplan, sizes, settings, row_height)
        check_macros(report, placed, sizes, settings, site_width, row_height, master_name)
        check_pins(report, placed, arguments.pin_order)
        check_layers(report, placed, settings)
        check_chains(report, placed, async_inputs)
    except Unreadable as error:
        print(f"ERROR  {error}")
        return 2
    if report.failures:
        print(f"{report.failures} failed, {report.misses} listed as pending")
    elif report.misses:
        print(f"floorplan and scan plan held except {report.misses} listed as pending")
    else:
        print("floorplan and scan plan held")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
