Seventh routed pass: the V0.M1.AUX.3 markers
=============================================

The sixth pass left one open row, three sign-off DRC markers of rule
V0.M1.AUX.3 ("V0 must exactly be the same width as M1 along the direction
perpendicular to the M1 length") at (88.32, 69.25), (112.51, 42.52) and
(224.40, 21.46) um. This pass mends them with a routed ECO stage of their
own, ``12_eco_drc`` (``flow/eco_drc.tcl``), between the shift ECO and the
final stage.

Cause
-----

The shapes at each marker, read from the GDS: the V0 lies on a horizontal M1
stub of an input pin (``remap18975/A1`` AO22x1, ``remap19395/A1`` AO22x2,
``_106668_/B`` XOR2x2). The router had put a V1 just above and just below the
stub in the V0's column and joined them with M1 across the stub, so that the
M1 around the V0 reaches beyond it on all four sides. The cell views have no
V0, so the router cannot see the rule. Rerouting the nets alone (expJ of the
sixth pass) moved the router's choice at two of the three places and drew the
same jumper at (88.32, 69.25) again. (The sixth pass's record says one of
three for expJ; the screening below, which reads the rule itself, finds two.)

Change
------

``flow/drc_marks.txt`` lists each mark: the V0's centre, read from the GDS at
the marker, its pin and the rule. ``flow/eco_drc.tcl`` reads
``12_eco_shift.odb``, checks that each mark lies on its listed pin (it stops
otherwise, since the list would then belong to another layout), places an M1
blockage one pitch long on each side of the V0 that no pin shape of the
nearby cells covers (for these stubs: above and below), takes the wires off
the input nets of the marked cells (10 nets), routes them again
(incremental global route, detailed route on M1 to M7) and removes the
blockages. None of the 10 nets is on a functional path with under 20 ps of
setup slack (the functional ECO's list). The stage was seen to stop on a mark
moved by 1 um (``... lies on {}, not on remap18975/A1: the list is of another
layout``, scratch expKbad).

Screening
---------

A scratch script (not part of the project, not a sign-off check) evaluated
the rule's own expression with KLayout on each V0 that routed M1 touches, in
the whole GDS: on the sixth pass's layout (expH3) it found exactly the three
markers, so the 106 sampled windows of sign-off held every such V0 on this
layout. On the ECO's layout (expK) it found none at the marks and none under
the 177 changed pieces of routed M1 (73 V0 checked).

Sign-off on expK
----------------

Scratch expK ran ``12_eco_drc`` and the final stage from expH3's
``12_eco_shift.odb`` (the sixth pass's layout, which the flow from a clean
checkout gives), then the GDS by the flow's rule.

* ``signoff run signoff/rrb.toml -D layout=FOLDER --only drc`` with the old
  pending row: no V0.M1.AUX.3 marker ("nothing fails under the pending row:
  remove the row"); 3 of 4 items passed, the fourth being that row. The row
  was removed (commit 646dc9a).
* ``--only slack,electrical`` with the empty pending list: slack 36 of 36,
  electrical 13 of 13; setup +0.9 ps at SS and hold +7.9 ps, as on expH3.
* The flow's own final report: +1.82 ps setup, +8.23 ps hold (func), design
  area 32,657 um2 at 68% utilisation, as on expH3.

The whole sign-off of this layout is ``make signoff`` from a clean clone;
its figures are in the README and ``runs/signoff.csv``.
