# GDS of the routed block: the DEF's wiring and the cells' own layouts, run by klayout -zz -r
import os
import pya

# platform, routed (the DEF) and stream (the GDS) come from klayout's -rd options
platform_dir = platform  # noqa: F821
def_file = routed  # noqa: F821
gds_file = stream  # noqa: F821

# Layer map and reader settings of the platform
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Absolute LEF paths, because the technology's own are relative to the DEF folder
lef_dir = os.path.join(platform_dir, "lef")
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
)]
lefdef.read_lef_with_def = False

# Cell layouts
# The staging macro has no layout in the kit, so it stays an empty cell with its LEF outline.
cell_layouts = []
for flavour in ("R", "L", "SL"):
    library = pya.Layout()
    library.read(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour))
    cell_layouts.append(library)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)

# Cells that found no layout
top = layout.top_cells()
if len(top) != 1:
    raise SystemExit("expected one top cell, found %d" % len(top))
empty = set()
for index in top[0].each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not child.name.startswith("fakeram7_128x64"):
        empty.add(child.name)
if empty:
    raise SystemExit("cells without layout: " + " ".join(sorted(empty)))

layout.write(gds_file)
print("wrote %s: top cell %s, %d cells" % (gds_file, top[0].name, layout.cells()))
