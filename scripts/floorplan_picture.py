# Floorplan picture of the routed block: standard cells coloured by unit, the macros and the CK_CORE trunk
import argparse
import collections
import glob
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance name, in legend order: key, legend text, colour
UNITS = [
    ("capture", "Capture and lane FIFOs", 0x1F77B4),
    ("decoder", "Decoders", 0x17BECF),
    ("tracker", "Tracker and command queues", 0x2CA02C),
    ("staging", "Staging logic", 0x9467BD),
    ("host", "Host port", 0xFF7F0E),
    ("error", "Error tracker", 0xD62728),
    ("scheduler", "Scheduler port", 0xE377C2),
    ("ring", "Ring node", 0xBCBD22),
    ("clock", "Clock tree and repair buffers", 0xBEBEBE),
    ("other", "Other logic", 0x8C564B),
]
MACRO_FILL = 0xF2F2F2
MACRO_FRAME = 0x303030
TRUNK_COLOUR = 0x000000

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
CLOCK_AND_REPAIR = re.compile(
    r"(clkbuf_|ck_core_|scan_clk_|scan_out_buffer|hold\d|rebuffer\d|load_slew\d|wire\d|input\d|output\d|u_\w+_mux$)")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
TRUNK_SOURCE = "u_ck_core_mux.u_cell"
TRUNK_BUFFER = re.compile(r"ck_core_trunk_\d+$")

# Nets this large (resets, enables, scan controls) say nothing about where a cell belongs
LARGEST_NET = 32

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--caption", default="")
args = parser.parse_args()


def fail(message):
    sys.exit(f"floorplan picture: {message}")


# Cell sizes from the kit's LEF, nm
sizes = {}
for lef in glob.glob(f"{args.platform}/lef/*.lef"):
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
if not sizes:
    fail(f"no LEF macros under {args.platform}/lef")

# Routed DEF: die, placed components, net connections, routes of the clock nets
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
die = None
units_per_micron = None
components = {}
nets = {}
routes = collections.defaultdict(list)
clock_nets = set()
section = None
net_name = None
connecting = False
clock_net = False
for line in open(args.def_file):
    if section is None:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            corners = [(int(x), int(y)) for x, y in point.findall(line)]
            die = db.Box(corners[0][0], corners[0][1], corners[1][0], corners[1][1])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        continue
    if line.startswith("END "):
        section = None
        continue

    if section == "components":
        if line.split()[:1] != ["-"]:
            continue
        found = placement.match(line)
        if not found:
            fail(f"component line without a placement: {line.strip()}")
        name, master, x, y, orientation = found.groups()
        if not master.startswith(PHYSICAL_ONLY):
            components[name] = (master, int(x), int(y), orientation)
        continue

    words = line.split(None, 2)
    if words and words[0] == "-":
        net_name = words[1]
        nets[net_name] = []
        connecting = True
        clock_net = False
    if connecting:
        head = re.split(r"\s\+\s|;", line, maxsplit=1)
        nets[net_name].extend((cell, pin) for cell, pin in pair.findall(head[0]) if cell != "PIN")
        if len(head) > 1:
            connecting = False
            clock_net = "USE CLOCK" in line
            if clock_net:
                clock_nets.add(net_name)
    if clock_net and ("ROUTED" in line or line.lstrip().startswith("NEW")) and "VIA" not in line:
        ends = point.findall(line)
        if len(ends) == 2:
            (x1, y1), (x2, y2) = ends
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            routes[net_name].append((int(x1), int(y1), int(x2), int(y2)))
if die is None or units_per_micron != 1000:
    fail("no DIEAREA or units other than 1000 per micron")
if not components or not nets:
    fail("no placed components or nets read")


# Unit of each cell by instance name
def unit_by_name(name):
    top = name.split(".")[0]
    if CLOCK_AND_REPAIR.match(name):
        return "clock"
    if top in ("u_front_a", "u_front_b"):
        return "decoder" if name.startswith(f"{top}.u_decoder.") else "capture"
    if top in TOP_UNITS:
        return TOP_UNITS[top]
    if re.match(r"u_\w+_rst_sync$", top):
        return "other"
    return None


drawn_as = {}
owner = {}
for name, (master, *_) in components.items():
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    unit = unit_by_name(name)
    drawn_as[name] = unit
    if unit not in (None, "clock", "other"):
        owner[name] = unit

# Neighbours through ordinary signal nets, then a few rounds of majority vote. Buffers take part in the
# vote, so a repair buffer between two gates does not cut them apart, but they are drawn grey.
neighbours = collections.defaultdict(set)
for name, pins in nets.items():
    cells = {cell for cell, _ in pins if cell in components}
    if 2 <= len(cells) <= LARGEST_NET and name not in clock_nets:
        for cell in cells:
            neighbours[cell].update(cells - {cell})
open_cells = [name for name in components if name not in owner and drawn_as[name] != "other"]
while True:
    found = {}
    for name in open_cells:
        votes = collections.Counter(owner[other] for other in neighbours[name] if other in owner)
        if votes:
            found[name] = max(sorted(votes), key=votes.get)
    if not found:
        break
    owner.update(found)
    open_cells = [name for name in open_cells if name not in found]
for name, unit in drawn_as.items():
    if unit is None:
        drawn_as[name] = owner.get(name, "other")

# CK_CORE trunk: from the clock mux output through single-sink nets to the last trunk buffer
trunk_buffers = {name for name in components if TRUNK_BUFFER.match(name)}
if TRUNK_SOURCE not in components or not trunk_buffers:
    fail("no CK_CORE clock mux or trunk buffers in the DEF")
driven = {}
for name, pins in nets.items():
    for cell, pin in pins:
        if pin == "Y":
            driven[cell] = name
trunk_cells = [TRUNK_SOURCE]
trunk_nets = []
while not trunk_buffers <= set(trunk_cells):
    net = driven.get(trunk_cells[-1])
    sinks = [cell for cell, _ in nets.get(net, []) if cell != trunk_cells[-1]]
    if len(sinks) != 1:
        fail(f"CK_CORE trunk branches at {trunk_cells[-1]} before its last buffer")
    trunk_nets.append(net)
    trunk_cells.append(sinks[0])
for net in trunk_nets:
    if not routes[net]:
        fail(f"trunk net {net} has no routed wires")


def cell_box(name):
    master, x, y, orientation = components[name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# Shapes, one layer per unit, then macros, trunk, text and the die
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rrb_floorplan")
layer = {key: layout.layer(number, 0) for number, (key, _, _) in enumerate(UNITS, start=1)}
macro_layer = layout.layer(20, 0)
trunk_layer = layout.layer(21, 0)
text_layer = layout.layer(22, 0)
die_layer = layout.layer(23, 0)
halo_layer = layout.layer(24, 0)

counts = collections.Counter()
for name, (master, *_) in components.items():
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(cell_box(name))
        counts["macro"] += 1
    else:
        top.shapes(layer[drawn_as[name]]).insert(cell_box(name))
        counts[drawn_as[name]] += 1
top.shapes(die_layer).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.left, die.top),
                                      db.Point(die.right, die.top), db.Point(die.right, die.bottom),
                                      db.Point(die.left, die.bottom)], 400))

# The trunk follows its routed wires, with a white edge to stand out from the cells
trunk_width = 2400
for net in trunk_nets:
    for x1, y1, x2, y2 in routes[net]:
        ends = [db.Point(x1, y1), db.Point(x2, y2)]
        top.shapes(trunk_layer).insert(db.Path(ends, trunk_width, trunk_width // 2, trunk_width // 2))
        edge = trunk_width // 2 + 1000
        top.shapes(halo_layer).insert(db.Path(ends, trunk_width + 2000, edge, edge))
for name in trunk_cells:
    centre = cell_box(name).center()
    marker = db.Box(centre.x - 2500, centre.y - 2500, centre.x + 2500, centre.y + 2500)
    top.shapes(trunk_layer).insert(marker)
    top.shapes(halo_layer).insert(marker.enlarged(1000, 1000))

# Legend below the die in three columns, sized in pixels of the picture
margin = 8
scale = die.width() / (args.width - 2 * margin)
character = 11
swatch = round(11 * scale)
row_height = round(19 * scale)
legend_top = die.bottom - round(12 * scale)
entries = [(key, text) for key, text, _ in UNITS if counts[key]] + [("macro", "Staging macros"),
                                                                     ("trunk", "CK_CORE trunk")]
rows = (len(entries) + 2) // 3
columns = [entries[start:start + rows] for start in range(0, len(entries), rows)]
column_x = [die.left]
for column in columns[:-1]:
    column_x.append(column_x[-1] + round((max(len(text) for _, text in column) * character + 60) * scale))


def write(text, x, y):
    label = db.Text(text, db.Trans(x, y))
    label.valign = db.Text.VAlignCenter
    top.shapes(text_layer).insert(label)


for index, (key, text) in enumerate(entries):
    column, row = index // rows, index % rows
    x = column_x[column]
    y = legend_top - (row + 1) * row_height
    if key == "trunk":
        middle = y + swatch // 2
        top.shapes(trunk_layer).insert(db.Path([db.Point(x, middle), db.Point(x + 2 * swatch, middle)], trunk_width))
    else:
        target = macro_layer if key == "macro" else layer[key]
        top.shapes(target).insert(db.Box(x, y, x + 2 * swatch, y + swatch))
    write(text, x + 3 * swatch, y + swatch // 2)
caption_y = legend_top - (rows + 1) * row_height
if args.caption:
    write(args.caption, die.left, caption_y + swatch // 2)

# Drawing order: later layers are drawn over earlier ones
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#202020")
view.set_config("default-font-size", "2")
view.show_layout(layout, False)
view.clear_layers()


def add_layer(index, fill, frame, frame_width=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)


add_layer(macro_layer, MACRO_FILL, MACRO_FRAME, 2)
for key, _, colour in reversed(UNITS):
    add_layer(layer[key], colour, colour)
add_layer(die_layer, 0x606060, 0x606060)
add_layer(halo_layer, 0xFFFFFF, 0xFFFFFF)
add_layer(trunk_layer, TRUNK_COLOUR, TRUNK_COLOUR)
add_layer(text_layer, 0x202020, 0x202020)
view.max_hier()

picture = db.Box(die.left - round(margin * scale), caption_y - round(10 * scale), die.right + round(margin * scale),
                 die.top + round(margin * scale))
height = round(args.width * picture.height() / picture.width())
view.save_image_with_options(args.png, args.width, height, 0, 3, 0, picture.to_dtype(layout.dbu), False)
summary = ", ".join(f"{key} {counts[key]}" for key, _, _ in UNITS if counts[key])
print(f"wrote {args.png}, {args.width} x {height}: {summary}, macros {counts['macro']}, "
      f"trunk {' > '.join(trunk_cells)}")
