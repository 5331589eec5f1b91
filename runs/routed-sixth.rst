Sixth routed pass: shift-mode hold after the routed ECO
=======================================================

The fifth pass (the release layout of commit 0554e78) missed hold in scan
shift from ``sch_a_rd_kind[1]`` to ``u_cmd_queue_a.demand_pushed`` by 4.0 ps at
TT and 10.7 ps at FF in sign-off, while the routed ECO had reported +8 ps.
This pass found the cause and changed the order and the timing of the two
routed ECOs. Each trial ran the ECO stages (``flow/eco.tcl``,
``flow/eco_shift.tcl``, ``flow/final.tcl``) in a scratch build folder of its own
(expH to expH3), from the release's ``12_detail_route.odb``, which the flow's
earlier stages still produce unchanged; so the flow from a clean checkout
gives expH3's layout.

Cause
-----

Timing probes in the router's timer, on the release layout:

* On sign-off's own SPEF (``parasitics/FF.spef`` of the release run) the path
  reads -8.86 ps at FF; on the router's own extraction, written as SPEF and read
  before the constraints, -8.91 ps. The two extractions agree here, and both
  pick the port budgets' reference register as sign-off does
  (``u_tracker.g_entry[25].stored_tag[2]``, SCAN_CLK at 321 ps at FF).
* On ``12_eco_shift.odb``, the layout after the shift-mode ECO, the same path
  read +31.4 ps: the shift ECO had met it.
* The functional ECO, which ran after it, then sized up the two buffers behind
  the input (``input14092`` BUFx2 RVT to BUFx12f LVT, ``hold39273`` BUFx2 RVT to
  BUFx6f LVT) and swapped the next three cells to SLVT, because the same input
  also starts the worst functional setup path at SS (``sch_a_rd_kind[1]`` to
  ``u_control_b.rd_ready``). That took 40 ps off the shift path. The
  functional ECO does not time shift mode, so it did not see the miss.
* The routed ECO had also read its constraints before the timer saw any
  wires, so its port budgets counted from another register than sign-off's.
  With the reference picked on extracted wires, the functional ECO started at
  -11.8 ps of setup at SS, where the fifth pass's had started at -93 ps and
  ended at -7.2 ps while sign-off read +1.7 ps.

Changes
-------

* The functional ECO runs first (from ``12_detail_route.odb``), and the shift
  ECO last (from ``12_eco.odb``); ``flow/final.tcl`` reads ``12_eco_shift.odb``.
* Both ECOs and the final report extract, write the SPEF and read it for both
  corners before ``read_sdc`` (``time_on_extraction`` in ``flow/settings.tcl``),
  so that the port budgets count from the register that sign-off picks.
* The functional ECO's routed repair routes a round for any gain
  (``all_gains``); the fifth pass's had stopped short for too little gain.
* At its end the functional ECO lists the cells whose output has under 20 ps
  of functional setup slack at either corner, with their output nets and the
  nets of such input ports (``setup_critical``, ``eco_setup_guard``). The
  shift ECO keeps these as they are (dont_touch during its repair), so its
  hold cells go on the branches that only the late registers see.

Trials
------

=========================================  ==============  ==============  =====================================
Trial                                      Func setup SS   Shift hold FF   Result
                                           (ps)            (ps)
=========================================  ==============  ==============  =====================================
release (fifth pass, sign-off)             +1.7            -10.7           open
expH: order, SPEF before the constraints,  -40.8 (s/o)     passes (s/o)    hold repair took ``input14092`` back
all_gains                                                                  to BUFx2 RVT
expH2: expH, cells under 20 ps kept        -25.7 (flow)    +8.2 (flow)     hold cells on the guarded paths' nets
                                                                           (``sch_b_rd_valid`` to
                                                                           ``u_control_b.rt_ready``)
expH3: expH2, their nets kept too          +1.8 (flow)     +8.2 (flow)     landed
=========================================  ==============  ==============  =====================================

"s/o" is ``signoff run signoff/rrb.toml -D layout=FOLDER --only
macros,grid,routing,slack,electrical``; "flow" is the final stage's report on
the router's extraction (functional) and the shift ECO's own (shift). The
functional ECO of expH to expH3 ended at +1.76 ps of setup and +8.22 ps of
hold; the shift ECO began at -0.75 ps of hold and ended at +8.23 ps.

Sign-off on expH3
-----------------

``signoff run signoff/rrb.toml -D layout=FOLDER --only
macros,grid,routing,slack,electrical`` on the expH3 folder, with the
release's pending list, then ``--only drc`` (excerpt in
``runs/signoff-sixth.txt``):

* slack: every item passes. The two shift-mode hold rows fail only as stale
  pending rows, and left ``signoff/pending``.

  ======  ======================  ======================  ==============
  Corner  Setup func (ps)         Hold func / shift (ps)  Setup shift
  ======  ======================  ======================  ==============
  SS      +0.9                    +28.1 / +28.1           +2.43 ns
  TT      +81.8                   +15.5 / +15.5           +2.47 ns
  FF      +106.0                  +7.9 / +7.9             +2.49 ns
  ======  ======================  ======================  ==============

  The worst setup path at SS is ``sch_a_rd_kind[0]`` to
  ``u_control_b.rd_ready`` (+1.7 ps in the release). The worst hold at every
  corner is a scan-in path between registers, the same in both modes; hold at
  FF leaves the 5 ps that the specification keeps for the chip.
* routing: clean (0 violations, 0 shorts, 0 opens). The M1 Corner_Spacing
  marker of the release (``net20554``) is gone; its row left
  ``signoff/pending``.
* macros, grid and electrical pass.
* With the new pending list (the DRC row alone), ``--only routing,slack`` on
  the same folder passed 36 of 36 slack items and 6 of 6 routing items.
* drc: the same three V0.M1.AUX.3 markers as the release; the ECO did not
  touch those nets. They stay in ``signoff/pending``, now with their cause
  (below).

The clock report (``scripts/clock_report.tcl`` with ``REPORT=clocks``, the
command of ``make clock_report``, on expH3) passes: CK_CORE 376.7 / 55.4 ps
at SS and 260.8 / 41.2 ps at FF, RDCLK_A and RDCLK_B as in the release
(``runs/clock-report-sixth.txt``). No whole sign-off ran on this layout in
this pass, and ``make signoff`` did not run from a clean clone; the lane
report, the views and the other figures of the release are not renewed here.

Routing on M2 and above (expI)
------------------------------

The three V0.M1.AUX.3 markers of the release sit on input pins of AO22 and
XOR2 cells: the router uses the pin's horizontal M1 stub as a jumper between
two V1 vias and draws a vertical M1 piece across the stub over the cell's V0,
so that the M1 around that V0 is wider than the V0 across the stub. A trial
that kept the detailed router off M1 (``-bottom_routing_layer M2`` in the
detailed route and both ECOs, from the release's ``11_shift_hold.odb``) left
2,799 violations after seven rounds, and the extraction refused the result
(1,089 faults). It was not taken.

Rerouting the three nets (expJ)
-------------------------------

A scratch trial on expH3's ``12_eco_shift.odb`` took the wires off the input
nets of the three cells under the markers (``remap18975``, ``remap19395``,
``_106668_``: ten nets), routed them again (incremental global route, then
detailed route on M1 to M7) and streamed the result; the shapes around each
marker were then listed from the GDS (not a DRC run). At (112.51, 42.52) the
M1 piece over the V0 was gone; at (88.32, 69.25) the router drew the same
jumper across the A1 stub again, and at (224.40, 21.46) an M1 piece still
covers the V0 on one side. Rerouting alone does not mend the rule; the
script is not part of the flow.
