Views: the abstract writer and paths through a cell's output-to-output arc
==========================================================================

``make views_check_timing`` had failed since the fifth pass on one input:
the Liberty abstracts read the setup of ``host_ready`` 5.9 to 10.2 ps more
optimistic than the routed block at SS and TT, in both modes
(``runs/views-check-fifth.txt``). This record gives the cause, found in the
seventh pass, and the change to ``make views``.

Cause
-----

Timing probes on the release layout (commit 41c4a3d, its views and check
tables), func at SS, with the check's own constraints:

* In the block, the worst setup path from ``host_ready`` ends at
  ``u_host_port.queue_count[0]`` with 60.53 ps of slack. It passes the full
  adder ``_130648_`` (FAx1) from A to CON and then over the cell's own arc
  from CON to SN. The next endpoint, ``queue_count[1]``, has 70.63 ps.
* In the abstract, the same input reads 70.52 ps: the setup arc of
  ``host_ready`` matches the second path, not the first.
* A three-cell test (``runs/writer-fault/``: a full adder whose A-CON-SN path
  is slowed by a load on CON, an inverter and a flip-flop; ``block.tcl`` times
  the block and writes its abstract, ``abstract.tcl`` times the abstract in a
  one-instance wrapper; both run in a session of the layout tool from that
  folder, with ``PLATFORM_DIR`` set) reads -164.7 ps of setup in the block,
  through CON, and +281.8 ps through the abstract, whose setup arc (118.2 ps)
  is that of the direct A-to-SN arc.

The abstract writer therefore leaves out paths that pass an arc from one
output pin of a cell to another. In the kit's SS libraries (every flavour) only FAx1 and HAxp5
have such arcs (CON to SN); the layout has 1,258 FAx1 and no HAxp5. Of the
block's inputs only ``host_ready`` reaches a CON pin.

Change
------

* ``views/port_timing.tcl``, in the block session of the check, also lists
  for each input that reaches a pin starting such an arc the worst setup and
  hold slack of its paths through those pins (``through_MODE_CORNER.txt``).
  The pins are found from the timing arcs of each cell type in the layout, not
  from a list of names.
* The writer's abstract is now ``build/views/work/raw_MODE_CORNER.lib``. A
  session times it in the wrapper with the check's constraints
  (``abstract_raw_MODE_CORNER.txt``), and ``views/correct_model.py`` raises that
  input's setup or hold constraint tables by the amount by which the raw
  abstract reads more slack than the block's paths through those arcs. The
  raised tables are listed in ``build/views/work/corrections_MODE_CORNER.txt``.
  Every other arc is the writer's.
* The check compares the whole block, all paths, with the corrected abstract
  in a session of its own, so it still finds any gap on a path that does not
  pass those arcs. For ``host_ready`` the worst path does pass them, so its
  setup now agrees with the block by construction of the correction; the
  check judges it only in that sense.
* ``views/correct_model.py`` was seen to stop on a table line it cannot read
  and on an input missing from the abstract's table.

Figures
-------

``make views_check_timing`` on the release layout (scratch checkout with the
change, its ``build/rrb`` the release build of commit 41c4a3d): 6 runs,
0 failures. Corrections: ``host_ready`` setup +9.98 ps (func SS),
+5.93 ps (func TT), +10.24 ps (shift SS), +6.06 ps (shift TT); none at FF,
and no hold table. ``host_ready`` then agrees within 0.09 ps in every run.
The views of the signed-off layout are in the README's release section.
