# Cells placed in the merged GDS against the components of the routed DEF, run by klayout -zz -r
# gds, routed (the DEF) and report come from klayout's -rd options.
import re
import sys

import pya

gds_file = gds  # noqa: F821
def_file = routed  # noqa: F821
report_file = report  # noqa: F821

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Components by master in the DEF
expected = {}
with open(def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            master = line.split()[2]
            expected[master] = expected.get(master, 0) + 1

# Instances by cell in the GDS top cell
layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
found = {}
vias = 0
for instance in tops[0].each_inst() if len(tops) == 1 else []:
    name = instance.cell.name
    # The DEF's vias come in as cells of their own.
    if name.startswith("VIA_"):
        vias += instance.size()
        continue
    found[name] = found.get(name, 0) + instance.size()

lines = []
failures = 0
if len(tops) != 1:
    lines.append("FAIL %d top cells" % len(tops))
    failures += 1
else:
    box = tops[0].dbbox()
    lines.append("top cell %s, %.3f x %.3f um, %d cell instances of %d masters, %d vias"
                 % (tops[0].name, box.width(), box.height(), sum(found.values()), len(found), vias))
for master in sorted(set(expected) | set(found)):
    if expected.get(master, 0) != found.get(master, 0):
        lines.append("FAIL %s: %d in the DEF, %d in the GDS" % (master, expected.get(master, 0), found.get(master, 0)))
        failures += 1
physical = {master: count for master, count in found.items() if PHYSICAL.match(master)}
for master in sorted(physical):
    lines.append("%-24s %7d" % (master, physical[master]))
lines.append("physical-only cells %d, other cells %d"
             % (sum(physical.values()), sum(found.values()) - sum(physical.values())))
lines.append("gds contents: %d failures" % failures)

with open(report_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    sys.exit(1)
