# Cells of the routed block by kind and unit, with sign-off power by the same kinds
import argparse
import collections
import json
import math
import os
import re
import shlex
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--synth", required=True)
parser.add_argument("--power")
parser.add_argument("--power-log")
parser.add_argument("--signoff-report")
parser.add_argument("--out", required=True)
parser.add_argument("--baseline")
args = parser.parse_args()


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def fail(message, examples=()):
    lines = [f"cell report: {message}"] + [f"  {example}" for example in examples]
    sys.exit("\n".join(lines))


for path in (args.def_file, args.synth, args.power, args.power_log, args.signoff_report, args.baseline):
    if path and not os.path.isfile(path):
        fail(f"no such file: {path}")

# Kinds in report order, with the labels printed
KINDS = [
    ("macro", "staging macros"),
    ("register", "registers"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock-tree buffers"),
    ("logic", "logic"),
    ("rebuffer", "rebuffer and load"),
    ("remap", "remap"),
    ("hold", "hold"),
    ("port", "port buffers"),
    ("scan_enable", "scan enable tree"),
    ("spare", "spare cells"),
]
REPAIR_KINDS = ("rebuffer", "remap", "hold", "port")
LABEL = dict(KINDS)

STAGING_MACRO = "fakeram7_128x64"
PHYSICAL_ONLY = re.compile(r"(TAP|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER_OR_INVERTER = re.compile(r"(BUF|INV|CKINV|HB\d)")
NAMED = [
    ("spare", re.compile(r"spare_")),
    ("clock_tree", re.compile(r"(clkbuf_|ck_core_macro|ck_core_trunk|scan_clk_)")),
    ("hold", re.compile(r"hold\d+$")),
    ("rebuffer", re.compile(r"(rebuffer|load_slew|split|wire|max_length|max_cap|fanout|gate_sizer)\d+$")),
    ("remap", re.compile(r"remap\d+$")),
    ("port", re.compile(r"(input\d+|output\d+|port_buffer\d+|scan_out_buffer\w*)$")),
    ("scan_enable", re.compile(r"scan_en_(leaf|branch)_\d+$")),
]
# Synthesized names: numbered gates, and anything under a unit instance
SYNTHESIZED = re.compile(r"(_\d+_$|u_\w+[./])")

# Output pins of the ASAP7 cells and the staging macro, all other pins being inputs
OUTPUT_PIN = re.compile(r"(Y|Q|QN\d?|CON|SN|GCLK|H|L|rd_out\[\d+\])$")

# Units as in the floorplan picture (scripts/floorplan_picture.py)
UNITS = ["capture", "decoder", "tracker", "staging", "host", "error", "scheduler", "ring", "other"]
TOP_UNITS = {
    "u_tracker": "tracker",
    "u_cmd_queue_a": "tracker",
    "u_cmd_queue_b": "tracker",
    "u_control_a": "tracker",
    "u_control_b": "tracker",
    "u_staging_a": "staging",
    "u_staging_b": "staging",
    "u_host_port": "host",
    "u_error_tracker": "error",
    "u_sched_port": "scheduler",
    "u_ring_node": "ring",
}


def unit_by_name(name):
    top = re.split(r"[./]", name, maxsplit=1)[0]
    if top == name:
        return None
    if top in ("u_front_a", "u_front_b"):
        return "decoder" if name[len(top) + 1:].startswith("u_decoder") else "capture"
    if top in TOP_UNITS:
        return TOP_UNITS[top]
    if re.match(r"u_\w+_rst_sync$", top):
        return "other"
    return None


def plain(name):
    return name.replace("\\", "")


# Routed DEF in one pass: components and their placement, port directions, net connections and clock use
masters = {}
location = {}
database_units = None
ports = {}
nets = {}
clock_nets = set()
section = None
net_name = None
connecting = False
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
try:
    with open(args.def_file) as stream:
        for line in stream:
            if section is None:
                if line.startswith(("COMPONENTS", "PINS", "NETS")):
                    section = line.split()[0]
                elif re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+\d+\s*;", line):
                    database_units = int(line.split()[3])
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                words = line.split(None, 3)
                if words and words[0] == "-":
                    if len(words) < 3:
                        fail(f"component line without a master: {line.strip()}")
                    component = plain(words[1])
                    masters[component] = words[2]
                placed = placement.search(line)
                if placed:
                    location[component] = (int(placed.group(1)), int(placed.group(2)))
                continue

            if section == "PINS":
                words = line.split()
                if words and words[0] == "-":
                    port = plain(words[1])
                    ports[port] = None
                if "+ DIRECTION" in line:
                    ports[port] = words[words.index("DIRECTION") + 1]
                continue

            if line.lstrip().startswith("- "):
                net_name = plain(line.split(None, 2)[1])
                nets[net_name] = []
                connecting = True
            if connecting:
                head, plus, _ = line.partition(" + ")
                head, semicolon, _ = head.partition(";")
                nets[net_name].extend((plain(cell), plain(pin)) for cell, pin in connection.findall(head))
                if plus or semicolon:
                    connecting = False
            if net_name and " USE CLOCK" in line:
                clock_nets.add(net_name)
            if ";" in line:
                net_name = None
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read {args.def_file}: {error}")
if not masters or not nets:
    fail(f"no components or no nets in {args.def_file}")
if not database_units:
    fail(f"no UNITS DISTANCE MICRONS in {args.def_file}")

# Pins of each cell: output nets, input nets
driven_by = {}
drives = collections.defaultdict(list)
loads = collections.defaultdict(list)
inputs = collections.defaultdict(list)
port_net = {}
for net, pins in nets.items():
    for cell, pin in pins:
        if cell == "PIN":
            port_net[pin] = net
            if ports.get(pin) == "INPUT":
                driven_by[net] = ("PIN", pin)
            else:
                loads[net].append(("PIN", pin))
            continue
        if cell not in masters:
            fail(f"net {net} connects {cell}, which is not a component")
        if OUTPUT_PIN.match(pin):
            driven_by[net] = (cell, pin)
            drives[cell].append(net)
        else:
            loads[net].append((cell, pin))
            inputs[cell].append((net, pin))

# Clock nets: those the clock tree marks, and the buffered scan clock, which it leaves unmarked
CLOCK_PORTS = ("ck_core", "rdclk_a", "rdclk_b", "ring_clk", "scan_clk")
missing = [port for port in CLOCK_PORTS if port not in port_net]
if missing:
    fail(f"clock ports without a net: {' '.join(missing)}")
frontier = [port_net[port] for port in CLOCK_PORTS]
while frontier:
    net = frontier.pop()
    clock_nets.add(net)
    for cell, _ in loads[net]:
        if cell != "PIN" and BUFFER_OR_INVERTER.match(masters[cell]):
            frontier.extend(out for out in drives[cell] if out not in clock_nets)

# Kind of every cell, and a stop on any cell that fits none
kind_of = {}
physical = set()
unplaced = []
for cell, master in masters.items():
    if PHYSICAL_ONLY.match(master):
        physical.add(cell)
        continue
    kind = None
    named = [name_kind for name_kind, pattern in NAMED if pattern.match(cell)]
    if cell.startswith("spare_"):
        kind = "spare"
    elif master == STAGING_MACRO:
        kind = "macro"
    elif master.startswith("fakeram"):
        kind = None
    elif SEQUENTIAL.match(master):
        kind = "register"
    elif CLOCK_GATE.match(master):
        kind = "clock_gate"
    elif "clock_tree" in named:
        kind = "clock_tree"
    elif BUFFER_OR_INVERTER.match(master) and any(net in clock_nets for net in drives[cell]):
        kind = "clock_tree"
    elif named:
        kind = named[0]
    elif SYNTHESIZED.match(cell):
        kind = "logic"
    if kind is None:
        unplaced.append(f"{cell} ({master})")
    kind_of[cell] = kind
if unplaced:
    fail(f"{counted(len(unplaced), 'cell')} of the DEF in no kind", unplaced[:10])
unnamed_clock_buffers = sorted(cell for cell, kind in kind_of.items()
                               if kind == "clock_tree" and not NAMED[1][1].match(cell))


# Synthesized netlist: cell instances of its one module
def read_synthesized(path):
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    statement = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    modules = 0
    names = set()
    try:
        with open(path) as stream:
            for line in stream:
                found = statement.match(line)
                if found and found.group(1) not in keywords:
                    names.add(found.group(2).lstrip("\\"))
                elif line.startswith("module "):
                    modules += 1
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if modules != 1 or not names:
        fail(f"{path} is not a flat netlist ({modules} modules, {len(names)} cell instances)")
    return names


synthesized = read_synthesized(args.synth)

# Registers by unit on a grid of placement bins. A cell's placement origin stands for its location,
# since the report reads no LEF to find cell centres.
WINDOWS_UM = (10, 20, 40)
BIN = 5 * database_units
register_bins = collections.defaultdict(list)
for cell, kind in kind_of.items():
    unit = unit_by_name(cell)
    if kind == "register" and unit and cell in location:
        x, y = location[cell]
        register_bins[x // BIN, y // BIN].append((x, y, unit))


def unit_by_region(cell):
    if cell not in location:
        return None, None
    x, y = location[cell]
    for window in WINDOWS_UM:
        half = window * database_units // 2
        votes = collections.Counter()
        for column in range((x - half) // BIN, (x + half) // BIN + 1):
            for row in range((y - half) // BIN, (y + half) // BIN + 1):
                for other_x, other_y, unit in register_bins.get((column, row), ()):
                    if abs(other_x - x) <= half and abs(other_y - y) <= half:
                        votes[unit] += 1
        if votes:
            return max(sorted(votes), key=votes.get), window
    return None, None


# Units: by own name, then by the name of the driven net, then by most of the registers on the cell's nets,
# then by most of the registers around the cell's placement, in ever wider windows
unit_of = {}
unit_source = collections.Counter()
for cell, kind in kind_of.items():
    unit = unit_by_name(cell)
    source = "its own name"
    for net in drives[cell]:
        if unit is None:
            unit = unit_by_name(net)
            source = "the name of its output net"
    if unit is None:
        source = "the registers on its nets"
        votes = collections.Counter()
        for net in drives[cell] + [net for net, _ in inputs[cell]]:
            for other, _ in nets[net]:
                if other != cell and kind_of.get(other) == "register":
                    votes[unit_by_name(other)] += 1
        votes.pop(None, None)
        if votes:
            unit = max(sorted(votes), key=votes.get)
    if unit is None:
        unit, window = unit_by_region(cell)
        source = f"the registers within a {window} um window"
    unit_of[cell] = unit or "unassigned"
    unit_source[source if unit else "nothing"] += 1
UNIT_COLUMNS = UNITS + ["unassigned"]
UNIT_SOURCES = (["its own name", "the name of its output net", "the registers on its nets"]
                + [f"the registers within a {window} um window" for window in WINDOWS_UM])


# Power table: every placed cell once, and nothing else
def read_power(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    strangers = []
    wrong_master = []
    try:
        with open(path) as stream:
            first = stream.readline().rstrip("\n").split("\t")
            if first != header:
                fail(f"{path} does not start with the header {' '.join(header)}")
            for number, line in enumerate(stream, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path} line {number} has {len(fields)} fields, not 6")
                try:
                    values = [float(field) for field in fields[2:]]
                except ValueError:
                    fail(f"{path} line {number} holds a value that is not a number: {line.strip()}")
                if not all(math.isfinite(value) for value in values):
                    fail(f"{path} line {number} holds a value that is not finite: {line.strip()}")
                instance, master = fields[0], fields[1]
                if instance in power:
                    fail(f"{path} line {number} repeats instance {instance}")
                if instance not in masters:
                    strangers.append(f"{instance} ({master}), line {number}")
                elif masters[instance] != master:
                    wrong_master.append(f"{instance} is {master} in the table and {masters[instance]} in the DEF")
                power[instance] = values
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if strangers:
        fail(f"{counted(len(strangers), 'instance')} of the power table not in the DEF", strangers[:10])
    if wrong_master:
        fail(f"{counted(len(wrong_master), 'instance')} with another master in the power table", wrong_master[:10])
    absent = [cell for cell in kind_of if cell not in power]
    if absent:
        fail(f"{counted(len(absent), 'cell')} of the DEF not in the power table", absent[:10])
    return power


power = read_power(args.power) if args.power else None
by_kind_power = collections.defaultdict(lambda: [0.0] * 4)
physical_power = [0.0] * 4
if power:
    for cell, values in power.items():
        target = physical_power if cell in physical else by_kind_power[kind_of[cell]]
        for index, value in enumerate(values):
            target[index] += value * 1000


# Repair chains. A buffer or inverter of a repair kind is followed back to the first driver that is not
# one; that driver's output is the net the chain serves. Remap cells are mostly gates, so a remap group is
# named instead by the net it finally drives.
def single_input_repair(cell):
    return kind_of.get(cell) in REPAIR_KINDS and len(inputs[cell]) == 1


def served_net(cell):
    if kind_of[cell] == "remap":
        seen = {cell}
        while True:
            net = drives[cell][0] if drives[cell] else None
            sinks = loads[net] if net else []
            if len(sinks) != 1 or kind_of.get(sinks[0][0]) != "remap" or sinks[0][0] in seen:
                return net
            cell = sinks[0][0]
            seen.add(cell)
    seen = {cell}
    while True:
        if not inputs[cell]:
            return None
        net = inputs[cell][0][0]
        driver = driven_by.get(net, ("PIN", None))[0]
        if driver == "PIN" or not single_input_repair(driver) or driver in seen:
            return net
        cell = driver
        seen.add(cell)


def net_unit(net):
    driver = driven_by.get(net)
    if driver is None:
        return "undriven"
    if driver[0] == "PIN":
        return "input port"
    return unit_of[driver[0]]


served = {cell: served_net(cell) for cell, kind in kind_of.items() if kind in REPAIR_KINDS}
unserved = [cell for cell, net in served.items() if net is None]
if unserved:
    fail(f"{counted(len(unserved), 'repair cell')} without an input or output net", unserved[:10])


# Hold chains forward, through buffers of the repair kinds, to the pins they end on
def endpoint_kind(cell, pin):
    if cell == "PIN":
        return "output port"
    kind = kind_of[cell]
    if kind == "macro":
        return "staging macro input"
    if kind == "register":
        return {"SI": "register SI", "D": "register D"}.get(pin, "register, other input")
    if kind == "clock_gate":
        return "clock gate input"
    return "logic gate input"


ENDPOINTS = ["staging macro input", "register SI", "register D", "register, other input", "clock gate input",
             "output port", "logic gate input"]
hold_ends = {}
hold_end_units = {}
macro_pins = collections.Counter()
for cell, kind in kind_of.items():
    if kind != "hold":
        continue
    ends = set()
    end_units = collections.Counter()
    groups = set()
    frontier = [cell]
    seen = {cell}
    while frontier:
        current = frontier.pop()
        for net in drives[current]:
            for sink, pin in loads[net]:
                if sink != "PIN" and single_input_repair(sink) and kind_of[sink] != "remap":
                    if sink not in seen:
                        seen.add(sink)
                        frontier.append(sink)
                    continue
                ends.add(endpoint_kind(sink, pin))
                end_units[unit_of[sink] if sink != "PIN" else "unassigned"] += 1
                if sink != "PIN" and kind_of[sink] == "macro":
                    groups.add(re.sub(r"\[\d+\]$", "", pin))
    hold_ends[cell] = ends
    hold_end_units[cell] = max(sorted(end_units), key=end_units.get) if end_units else "unassigned"
    macro_pins.update(groups)


# Sign-off totals: the power log first, then the sign-off report if given
def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
log_total = log_macros = log_macro_add = None
if args.power_log:
    text = read_text(args.power_log)
    row = r"^\s*{}\s+" + r"\s+".join([NUMBER] * 4)
    found = re.search(row.format("Total"), text, re.MULTILINE)
    if found:
        log_total = float(found.group(4)) * 1000
    found = re.search(row.format("Macro"), text, re.MULTILINE)
    if found:
        log_macros = float(found.group(4)) * 1000
    found = (re.search(r"macro_mw\S*\s*=?\s*" + NUMBER, text)
             or re.search(NUMBER + r"\s*mW per (?:staging )?macro", text))
    if found:
        log_macro_add = float(found.group(1))

report_total = report_macros = None
if args.signoff_report:
    try:
        figures = json.loads(read_text(args.signoff_report))["figures"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{args.signoff_report} is not a sign-off report: {error}")
    report_total = figures.get("power_mw")
    report_macros = figures.get("macro_power_mw")


# Report. Columns are two or more spaces apart, so that a later run can read this one as its baseline.
def columns(label, values, width):
    return (f"{label:<{width}}" + "".join(f"  {value:>10}" for value in values)).rstrip()


def megawatt(value):
    return "-" if value is None else f"{value:.2f}"


def read_baseline(path):
    tables = {}
    title = None
    for line in read_text(path).splitlines():
        if line.startswith("## "):
            title = line[3:].strip()
            tables[title] = {}
        elif title and line.strip() and not line.startswith((" ", "#")):
            parts = re.split(r"\s{2,}", line.strip())
            tables[title][parts[0]] = parts[1:]
    if "Cells and power by kind" not in tables or "Cell counts" not in tables:
        fail(f"{path} is not a cell report (no kind or count table)")
    return tables


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def compare(now, before, places):
    if now is None or before is None:
        return ["-", "-"]
    return [f"{before:.{places}f}", f"{round(round(now, places) - before, places) + 0.0:+.{places}f}"]


baseline = read_baseline(args.baseline) if args.baseline else None
lines = [f"# {shlex.join(['python3'] + sys.argv)}", ""]
if not power:
    lines.append("No power table was given, so the power columns are empty.")
    lines.append("")

# Kinds
counts = collections.Counter(kind_of.values())
title = "Cells and power by kind"
lines.append(f"## {title}")
header = ["cells", "internal", "switching", "leakage", "total"]
if baseline:
    header += ["base cells", "change", "base total", "change"]
lines.append(columns("kind", header, 24))
lines.append(columns("", ["", "mW", "mW", "mW", "mW"], 24))
rows = [(LABEL[kind], counts[kind], by_kind_power[kind] if power else None) for kind, _ in KINDS]
rows.append(("sum", sum(counts.values()), [sum(by_kind_power[kind][index] for kind, _ in KINDS)
                                          for index in range(4)] if power else None))
rows.append(("taps and fill (apart)", len(physical), physical_power if power else None))
for label, count, values in rows:
    cells = [str(count)] + [megawatt(value) for value in (values or [None] * 4)]
    if baseline:
        before = baseline[title].get(label, [])
        before_count = number(before[0]) if before else None
        before_total = number(before[4]) if len(before) > 4 else None
        cells += compare(count, before_count, 0)
        cells += compare(values[3] if values else None, before_total, 2)
    lines.append(columns(label, cells, 24))
if power:
    table_sum = sum(values[3] for values in by_kind_power.values()) + physical_power[3]
    lines.append(f"  The power table sums to {table_sum:.2f} mW over {len(power)} instances.")
lines.append("")

# Counts
final = sum(counts.values())
spares = counts["spare"]
new_logic = sorted(cell for cell, kind in kind_of.items() if kind == "logic" and cell not in synthesized)
removed = [name for name in synthesized if name not in masters]
title = "Cell counts"
lines.append(f"## {title}")
lines.append(columns("", ["cells"] + (["base", "change"] if baseline else []), 52))
count_rows = [
    ("synthesized netlist, macros included", len(synthesized)),
    ("final, taps and fill apart", final),
    ("spare cells and their support", spares),
    ("cells added by the layout, spares apart", final - spares - len(synthesized)),
    ("synthesized cells gone from the final netlist", len(removed)),
    ("logic cells that are not in the synthesized netlist", len(new_logic)),
    ("buffers on clock nets without a clock-tree name", len(unnamed_clock_buffers)),
]
for label, count in count_rows:
    cells = [str(count)]
    if baseline:
        before = baseline[title].get(label, [])
        cells += compare(count, number(before[0]) if before else None, 0)
    lines.append(columns(label, cells, 52))
if new_logic:
    masters_added = collections.Counter(masters[cell] for cell in new_logic)
    lines.append("  Logic cells not in the synthesized netlist: "
                 + ", ".join(f"{count} {master}" for master, count in sorted(masters_added.items())) + ".")
lines.append("")

# Sign-off totals
lines.append("## Sign-off power totals")
not_there = f"not found in {os.path.basename(args.power_log)}" if args.power_log else "no power log given"


def figure(value, places=2):
    return not_there if value is None else f"{value:.{places}f} mW"


macro_share = by_kind_power["macro"][3] if power else None
lines.append(columns("total in the power log", [figure(log_total)], 48))
lines.append(columns("staging macros' Liberty power in the power log", [figure(log_macros)], 48))
lines.append(columns("power added per staging macro in the power log", [figure(log_macro_add, 3)], 48))
if args.signoff_report:
    report_name = os.path.basename(args.signoff_report)
    lines.append(columns(f"total in {report_name}",
                         [f"{report_total:.2f} mW" if report_total is not None else f"not in {report_name}"], 48))
    lines.append(columns(f"macro power in {report_name}",
                         [f"{report_macros:.2f} mW" if report_macros is not None else f"not in {report_name}"], 48))
    if report_macros is not None and macro_share is not None and counts["macro"]:
        added = report_macros - macro_share
        lines.append(f"  The report's macro power less the macros' own Liberty power in the table is {added:.2f} mW, "
                     f"or {added / counts['macro']:.3f} mW per staging macro.")
    if report_total is not None and power:
        lines.append(f"  The report's total less the power table's sum is {report_total - table_sum:.2f} mW.")
lines.append("")

# Kinds by unit
lines.append("## Cells by kind and unit")
lines.append(columns("kind", UNIT_COLUMNS + ["total"], 20))
by_unit = collections.Counter((kind_of[cell], unit_of[cell]) for cell in kind_of)
for kind, label in KINDS:
    lines.append(columns(label, [str(by_unit[kind, unit]) for unit in UNIT_COLUMNS] + [str(counts[kind])], 20))
lines.append(columns("sum", [str(sum(by_unit[kind, unit] for kind, _ in KINDS)) for unit in UNIT_COLUMNS]
                     + [str(final)], 20))
lines.append("  A cell's unit came from " + ", from ".join(
    f"{source} for {unit_source[source]}" for source in UNIT_SOURCES)
    + f" cells, and {unit_source['nothing']} cells are left unassigned.")
lines.append("")

# Nets served by the repair cells
for kind in REPAIR_KINDS:
    per_net = collections.Counter(net for cell, net in served.items() if kind_of[cell] == kind)
    lines.append(f"## {LABEL[kind].capitalize()}: the twenty nets served by the most cells "
                 f"({len(per_net)} nets in all)")
    lines.append(f"{'cells':>6}  {'unit':<11}  {'net':<40}  driver")
    for net, count in sorted(per_net.items(), key=lambda item: (-item[1], item[0]))[:20]:
        driver = driven_by.get(net, ("-", None))
        source = driver[0] if driver[0] != "PIN" else f"port {driver[1]}"
        lines.append(f"{count:>6}  {net_unit(net):<11}  {net:<40}  {source}")
    lines.append("")

# Hold chains
lines.append("## What the hold chains end on")
lines.append(columns("end of the chain", ["only there", "among others", "mW, only"], 24))
single = collections.Counter()
shared = collections.Counter()
single_power = collections.Counter()
for cell, ends in hold_ends.items():
    for end in ends:
        if len(ends) == 1:
            single[end] += 1
            single_power[end] += power[cell][3] * 1000 if power else 0
        else:
            shared[end] += 1
several = [cell for cell, ends in hold_ends.items() if len(ends) > 1]
loose = [cell for cell, ends in hold_ends.items() if not ends]
for end in ENDPOINTS:
    lines.append(columns(end, [str(single[end]), str(shared[end]),
                               megawatt(single_power[end] if power else None)], 24))
lines.append(columns("several kinds of end", [str(len(several)), "", ""], 24))
lines.append(columns("no end (unconnected)", [str(len(loose)), "", ""], 24))
lines.append(columns("hold cells", [str(counts["hold"]), "", megawatt(by_kind_power["hold"][3] if power else None)],
                     24))
lines.append("")
lines.append("Hold cells whose chain ends on one kind of pin, by the unit of the cells it ends on (most of them)")
lines.append(columns("end of the chain", UNIT_COLUMNS + ["total"], 24))
hold_units = collections.Counter((next(iter(ends)), hold_end_units[cell]) for cell, ends in hold_ends.items()
                                 if len(ends) == 1)
for end in ENDPOINTS:
    if single[end]:
        lines.append(columns(end, [str(hold_units[end, unit]) for unit in UNIT_COLUMNS] + [str(single[end])], 24))
if macro_pins:
    lines.append("  Staging macro pins reached by hold chains (hold cells): "
                 + ", ".join(f"{pin} {count}" for pin, count in macro_pins.most_common()) + ".")
lines.append("")

text = "\n".join(lines)
try:
    with open(args.out, "w") as stream:
        stream.write(text)
except OSError as error:
    fail(f"cannot write {args.out}: {error}")
print(text, end="")
