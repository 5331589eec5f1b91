Eighth routed pass: release 1.2
===============================

This pass works toward release 1.2 of the same block, at release 1.1's
outline, pins, clocks and function: FAx1 out of synthesis and repair, a fixed
outline, spare cells, and fewer cells added by the layout. Each trial build
below ran the flow from a snapshot of the sources in a folder of its own
(``make BUILD=FOLDER gds``); where a trial changed only later stages, it
started from an earlier trial's databases, as the table says. Cell figures
come from ``scripts/cell_report.py`` on the trial's ``final.def`` and
synthesized netlist, with release 1.1 (``runs/cell-report-release-1.1.txt``)
as the baseline. "Added" is the final netlist less the synthesized one
(83,999 cells with the macros, FAx1-free), spare cells and their support
(1,184) apart. Setup and hold are the flow's final report (func, worst over
both corners); CK_CORE is insertion and spread at SS from ``make
clock_report`` (limits 380 and 60 ps).

Causes found
------------

* Shift-mode hold on D pins. 4,772 hold cells of release 1.1 sat on D pins
  behind the functional crossings, whose clocks all carry SCAN_CLK in shift
  mode. Scan flops ignore D while scan_en is high (``make shift_d_proof``),
  so hold into D from those registers and from the functional inputs is false
  in shift (``constraints/rrb_shift.sdc``).
* Hold repaired at every stage. Release 1.1 repaired hold at the clock tree,
  in the shift-clock stage and at global route, each against clocks that the
  next stage moved. Hold now waits for the global routes (trial builds b4 to
  b6 of the session before: 10,183 to 7,859 hold cells).
* The staging macros' 50 ps input hold. With HB4xp67 freed on the nets into
  the macros alone (``repair_macro_hold``), fewer cells cover it; input-port
  nets stay out, since they carry the worst setup paths (b7: 7,057 hold
  cells).
* The scan enable. Repair made scan_en a chain of small buffers fourteen
  levels deep (1,676 cells). A planned two-level tree (leaves of 9 um with at
  most 64 sinks, branches of 40 um) has 772 cells, but repair then took one
  leaf's net for the root of a tree of its own over the whole die, 1,400
  buffers in c5 (24,085 scan enables behind ``scan_en_leaf_476``). Kept from
  repair (c7), the tree saved those buffers, but the placement that followed
  gave a CK_CORE tree that missed its spread after routing (below), so the
  release keeps the repaired tree, and the 1,400 buffers stay open.
* Scan-input hold. In c1, 4,061 SI pins carried 4,969 hold cells. By the
  clock-tree relation of each hop (SI from the QN of the flop before it), a
  hop whose capture clock leaves the launch clock's path at most two levels
  above the flop took a hold cell in 0 to 2% of cases, three levels up in
  18%, four or more in 63 to 74%: at the fast corner the 36 to 42 ps of
  clock-to-QN have to cover 8 ps of hold uncertainty, 6 to 7 ps of library
  hold, the 5 ps repair margin and the variation of both unshared branches.
  Location order, stitched before the tree, put 9,806 of about 30,000 hops
  across such branches. The scan order stage (``flow/scan_order.tcl``)
  regroups each chain after the tree: 3,989 such hops in windows of 32.
  Ordering by clock arrival alone (c3, c4) left them.
* Rebuffer and load cells. 7,982 of release 1.1's 10,295 came from
  timing-driven global placement. Keeping none of them (c2) moved the work to
  repair_design (3,075 buffers in place of 273) and left setup at global
  route at -28.5 ps against +16.7; detailed routing still had 165 violations
  after 15 minutes, and the run was stopped.
* The CK_CORE spread in c7 and c8: four sinks of one gated group
  (``u_error_tracker.g_buffer[4].lane_q``) came 75 ps after the earliest at
  SS after routing, where the placement estimate of the tree had them with
  the rest (289.4 against 286.1 ps). Their leaf's input net, from the
  group's root buffer 69 um away, took 319 um of M6 and M7 and had 110 ps of
  slew at the leaf. Cluster spans of 20 um (e1) and a 60 ps slew aim as well
  (e2) did not mend it on that placement.
* Hold at the macro inputs and scan inputs against sign-off. The flow's
  extraction and sign-off's agree within about 1 ps at most endpoints, but
  sign-off read the macro inputs 5 to 6 ps worse (the macro clock 4.8 ps
  later through the upper tree) and the scan inputs about 4 ps worse, whose
  budget counts from the register nearest the mean clock arrival: sign-off,
  with one corner loaded, picks another register than the flow with two.
  The same pick moved the input budgets at SS by 5.2 ps in c1. Setting the
  platform's via resistances on the cut layers before extraction changed no
  slack (the technology already gives V1 to V8 theirs). A routed ECO round
  on the macro and scan-input nets alone at 13 ps (g1) added 23 buffers and
  left ``u_staging_a.u_bank0_data0/wd_in[3]`` at +8.4 ps in the flow and
  +2.4 ps at sign-off; the release raises the global-route margin of those
  nets to 20 ps instead.

Trial builds
------------

=====  ==============================  =====  ========  ======  ==============  ============  =======
Trial  Change                          Hold   Rebuffer  Added   Setup / hold    CK_CORE SS    Route
=====  ==============================  =====  ========  ======  ==============  ============  =======
c1     commit f03874e: fixed outline,  7,057  9,225     20,675  +5.92 / +8.07   359.1 / 53.1  222 s
       no FAx1, spares, scan_en tree,
       hold on global routes, HB4 on
       macro inputs
c2     c1; global placement keeps                               -28.5 at GR                   stopped
       no resize
c3     c1; scan order by clock         6,910  9,158     20,333  +17.18 / +8.27                398 s
       arrival, bins 10 ps, window 32
c4     c3 with windows of 64           6,411  9,393     20,133  +17.41 / +8.16                712 s
c5     c1; scan order by clock         5,196  9,117     18,776  +5.41 / +7.66   366.4 / 58.1  634 s
       subtree (3 levels), window 16
c6     c5 with windows of 32           4,131  9,552     18,086  +4.69 / +8.18   364.9 / 55.0  886 s
c7     c5; scan_en leaves and          4,892  8,405     17,827  +5.44 / +8.33   381.9 / 75.6  637 s
       branches kept from repair;
       open buffers removed
c8     c7; 12 ps hold margin on        4,866  8,405     17,801  +8.95 / +8.22   382.3 / 75.3  623 s
       macro inputs at global route
e1     c8; tree clusters of at most    6,423  8,203     19,802  +3.55 / +8.08   361.9 / 73.3  475 s
       20 um
e2     e1 and a 60 ps clock slew aim   7,299  8,300     21,991  +3.39 / +8.20   396.7 / 79.4  775 s
f2     c5 tree; open buffers removed,  4,824  9,124     18,474  +7.58 / +8.17   364.1 / 57.9  319 s
       12 ps on macro and scan inputs
       at global route and shift hold
f1     f2 with windows of 32           4,600  9,532     18,303  +16.92 / +8.18  362.3 / 54.0  657 s
=====  ==============================  =====  ========  ======  ==============  ============  =======

c3 to c6 started from c1's clock-tree database (``10_cts.odb``); c7 from
c1's global placement; c8 from c7's scan order; e1 and e2 from c8's
detailed placement; f1 and f2 from the flow of commit fcb6654 (f1 ran it
from the start, and its clock-tree database equals c1's byte for byte; f2
from c1's clock tree). The figures of c1 repeat those of b7 of the session
before (7,057 hold cells, 20,675 added, +5.92 ps), which ran the same stages.

Sign-off on the trials
----------------------

Each with ``signoff run signoff/rrb.toml -D layout=FOLDER --only ...``; none
is a whole run.

=====  =============================  =====================================
Trial  Sign-off run                   Result
=====  =============================  =====================================
c1     sdc, exceptions, constrained,  structure 6/6, crossings 11/11,
       crossings, structure, clocks,  electrical 13/13; slack 35/36: setup
       slack, electrical              -0.3 ps at SS, sch_b_rd_valid to
                                      u_control_a.rd_ready
c6     slack                          36/36; setup +18.8 ps, hold +4.19 ps
                                      at FF (staging macro wd_in)
c7     slack, electrical              36/36 and 13/13; setup +3.94 ps,
                                      hold +8.00 ps
c8     slack, drc                     slack 36/36, setup +7.63 ps, hold
                                      +4.10 ps (scan_in[7]); drc: 5
                                      V0.M1.AUX.3 markers
f2     slack                          36/36; setup +5.22 ps, hold +4.27 ps
                                      (macro wd_in, scan_in[10])
f1     slack, drc                     slack 36/36, setup +23.5 ps, hold
                                      +2.38 ps (u_staging_a.u_bank0_data0
                                      wd_in[3]); drc: 9 V0.M1.AUX.3
                                      markers
g1     slack (f1 and a shift ECO      36/36; setup +23.5 ps, hold +2.38 ps:
       round on macro and scan        the round added 23 buffers and left
       inputs at 13 ps)               wd_in[3] at +8.4 ps in the flow
=====  =============================  =====================================

The run on c1 reached its one-hour time limit before sdc, exceptions,
constrained and clocks reported.

h1 is f1 from the global route on with 20 ps of hold margin on the macro and
scan inputs (commit 8924c1d): 4,992 hold cells, 18,691 added, +3.61 / +8.11 ps
in the flow, CK_CORE 363.9 / 55.5 ps at SS, detailed route 452 s. Sign-off on
h1:

* ``--only slack``: 36 of 36; setup +2.0 ps at SS (``sch_b_rd_kind[1]`` to
  ``u_control_a.rd_ready``), hold +3.87 ps at FF on
  ``u_staging_a.u_bank1_data0/wd_in[37]``, whose net (an INVx3 from the
  write-lane flop, four loads) got no hold cell; the next endpoints, a D and
  an SI pin, hold +5.1 ps.
* ``--only drc``: 4 V0.M1.AUX.3 markers, three on the A2 pin of a spare
  OAI21 (whose input net is its group's tie) and one on ``_137360_/B``, all
  four among f1's nine. They are in ``flow/drc_marks.txt``; the DRC ECO
  stage then routes five nets again (h2: +2.79 ps setup and +7.35 ps hold in
  the flow's report after it).
* ``make views views_check_timing``: func passes at every corner; shift fails
  (2,439 failures). The shift mode's hold exception from the functional
  inputs to the register D pins (commit 94147da) leaves those inputs untimed
  for hold in the block, while the Liberty abstract, which cannot carry an
  exception to internal pins, keeps their arcs (``phy_a_data[0]``: no hold
  check in the block, +4,904 ps in the abstract; ``host_ready``: +138.7 ps in
  the block, +71.3 ps in the abstract; ``core_rst_n``: none in the block,
  -31.1 ps in the abstract).
* ``--early`` on h2's placed DEF: lock, placement, sdc (26 of 26) and
  exceptions (3 of 3) pass; constrained fails 18 of 19: port_hold, "810 ports
  are timed against a clock for setup, with hold cut" (core_rst_n,
  phy_a_data[*] and more), from the same shift-mode exception. The exception
  from the functional inputs is therefore taken back (commit 6bee83e); the one
  from the functional crossings stays, whose sources are registers.

After the exception was taken back
----------------------------------

* j1: h1's flow from the clock tree on with the shift SDC of commit 6bee83e:
  5,289 hold cells (D pins take 1,266, against 601), 18,994 added, +1.16 /
  +8.01 ps in the flow, CK_CORE 363.9 / 55.5 ps at SS, detailed route 419 s.
  Sign-off ``--only slack``: 35 of 36, setup -4.05 ps at SS
  (``sch_a_rd_kind[1]`` to ``u_control_a.rd_ready``), hold +0.39 ps;
  ``--only drc``: 7 V0.M1.AUX.3 markers, six on spare OAI21 A2 pins.
* k1: j1 from the functional ECO on with a setup margin of 10 ps there:
  +10.86 ps after the functional ECO, +1.13 ps after the shift ECO
  (``u_control_a.rt_ready``); k2, with the shift ECO's setup guard at 30 ps
  in place of 20, +1.37 ps. The shift ECO's hold repair on the scheduler
  inputs' paths takes the margin back; the guard does not hold it.
* k3: k1 with j1's markers in the DRC ECO (commit 008a420), which routes
  eight nets again: the layout that the commit builds.

Sign-off on k3: ``--only drc`` passes 3 of 3; ``--only slack`` fails 34 of
36: setup in func at SS -2.58 ps (``sch_a_rd_kind[1]`` to
``u_control_a.rt_ready``, 2 endpoints, 3.5 ps in all) and hold in shift at
FF -1.09 ps (``sch_a_rd_kind[0]`` to ``u_cmd_queue_a.in_valid``, 2
endpoints). On the hold path the input budget counts from
``u_tracker.g_entry[30].stored_addr[16]``, whose SCAN_CLK arrives at
324.2 ps at FF, while ``u_cmd_queue_a.in_valid`` is clocked at 386.1 ps.
Both items are in ``signoff/pending``. ``--early`` on k1's placed DEF (the
same placement) passes lock, placement, constrained (19 of 19), exceptions
and sdc.

Figures of k3 by ``scripts/cell_report.py`` (``runs/cell-report-eighth-k3.txt``,
without a power table, since no whole run was made on k3): 5,289 hold cells, 9,534
rebuffer and load cells, 18,994 cells added by the layout (target 18,000).

Whole run on commit 25c85de
---------------------------

``make signoff`` ran in a clean clone of commit 25c85de (the layout with the
shift-mode hold exception from the inputs, superseded by commit 6bee83e). The
flow ran from the checkout to GDS; sign-off reported these groups before a
full disk on the machine (the trial builds' copies) made its mutants group
fail with "No space left on device", after which the run was stopped; it is
no sign-off:

::

    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  placement    4 of 4 items passed, 96 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  grid         7 of 7 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  crossings    11 of 11 items passed, 236 s
    PASS  bench        16 of 16 items passed, 422 s
    PASS  lvs          7 of 7 items passed, 495 s
    PASS  coverage     3 of 3 items passed, 572 s
    PASS  parasitics   3 of 3 items passed, 923 s
    PASS  electrical   13 of 13 items passed, 923 s
    PASS  slack        36 of 36 items passed, 926 s
    PASS  corners      11 of 11 items passed, 926 s
    PASS  macros       7 of 7 items passed, 968 s
    PASS  rtl          7 of 7 items passed, 1032 s
    PASS  power        6 of 6 items passed, 1070 s
    PASS  gatesim      18 of 18 items passed, 2164 s

Its per-instance power table at TT (``power/instances.tsv``), read by
``scripts/cell_report.py`` (``runs/cell-report-eighth-25c85de.txt``), sums to
194.21 mW against release 1.1's 195.06; with the limits' 3 mW for each of the
36 staging macros (108 mW), 302.2 mW against 303.1. The power figure of the
final commit's layout was not measured. The early run of the same placement
had already failed constrained (above).

