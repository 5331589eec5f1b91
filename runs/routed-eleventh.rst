Eleventh routed pass: the CK_CORE west branch and shift hold from the inputs
============================================================================

Build b5 of the tenth pass missed the specification's CK_CORE insertion and
spread at SS (384.6 and 64.7 ps in the late arrivals, limits 380 and 60), and
its tightest path, ``host_ready`` into the host head gates' enables, had
+0.51 ps at sign-off. Two changes, commits a6e9379 and a6c686e, were laid
out as build c1; the RTL, the netlist and the placement are b5's. c1 met
both CK_CORE figures with 17.9 ps of setup, but its whole sign-off run
failed two groups, so both changes were reverted (commits 99724a8 to
3ca57c8) and b5 stays the layout. CK_CORE figures are late arrivals at SS
from ``scripts/clock_report.tcl`` unless a line says otherwise.

Cause
-----

A dump of all 23,409 CK_CORE sinks of b5 split them by the three branches of
the trunk's end:

=====================================  ======  ==================  =========
Branch of ``ck_core_trunk_2``          Sinks   Mid arrival (ps)    Latest
=====================================  ======  ==================  =========
``clkbuf_2_0_0`` (west, at x = 101)    12,148  319.1 to 359.4      384.6
``clkbuf_2_1__f`` (east, x = 175)      6,553   294.6 to 332.0      356.9
``clkbuf_2_2_0`` (east, x = 196)       4,708   296.4 to 328.3      352.9
=====================================  ======  ==================  =========

The trunk ends at the register centroid (160, 93 um), and the west branch
runs 60 um back from there to a buffer that drives the west half, so it came
about 25 ps after the east branches. Every late sink, the staging A macros
included, lies in the west branch. Resizing the branch buffers, the trunk's
end or its first stage on the routed layout (with its parasitics kept) moved
the latest sink by -1.7 to +17.7 ps and left the spread at 63 ps or more.

Trials on b5's routes
---------------------

The new stage ``12_eco_clock`` feeds the west branch from the first trunk
stage, which lies between the clock pin and the branch (``flow/eco_clock.tcl``).
Each trial ran the stage on b5's ``12_detail_route.odb``.

=======================  =================  ==========  ==========================
Feed of the west branch  West / east shift  Late, mid   Timing after the stage
                                            spread
=======================  =================  ==========  ==========================
one BUFx12f              -68.5 / 0 ps       357.1 /     setup -162.6 ps, hold
                                            81.6 ps     -27.4 ps (b5's routes:
                                                        -134.6, +4.6)
BUFx12f, BUFx12f,        -5.5 / -6.2 ps     378.9 /     setup -134.6 ps, hold
BUFx4, BUFx12f                              65.5 ps     +3.3 ps
BUFx12f, BUFx4, BUFx12f  -20 / -6 ps        364.9 /     the functional ECO ended
                                            52.7 ps     at -1.80 ps (b5 +1.86)
                                            (latest
                                            and
                                            earliest
                                            94 sinks)
=======================  =================  ==========  ==========================

Fed straight from the first stage, the branch came 68 ps earlier, and the
trunk's end, relieved of the 60 um branch, no later. The four-cell chain gave
back all of it, so the whole tree moved 6 ps earlier and the spread stayed.
The three-cell chain met both limits, but the functional ECO then ended at
-1.80 ps on ``host_ready`` into ``u_host_port.g_head[0]``'s enable. That gate
is in the west branch, which now came 14 ps earlier than before against the
mean arrival, from which the port budget counts.

On that path ``host_ready`` passed three hold buffers (``hold35658``,
``hold35659``, ``hold36528``, 58 ps at SS, 31 ps at FF) before it reached
any enable. They served shift-mode hold from the input into D pins, which is
false in shift for the reason already used for the functional crossings: with
``scan_en`` high no scan flop samples D (``make shift_d_proof``). On b5 with
that false path, ``host_ready``'s worst shift hold is +61.8 ps (a head gate's
enable) and ``sch_cmd_ready``'s +40.3 ps, so the buffers are not needed.

Build c1
--------

c1 takes b5's stages up to the clock tree (``10_tree.odb``, whose inputs did
not change) and runs the stage scripts of commit a6c686e from
``10_scan_clock`` to the GDS, at the flow's thread counts.

==============================  ====================  ====================
Figure                          b5                    c1
==============================  ====================  ====================
Hold buffers, shift-hold stage  1,279                 728
Router violations               0                     0
Setup after the functional      +1.86 ps              +18.19 ps
ECO, flow
Final setup / hold, flow        -0.01 / +5.10 ps      +18.30 / +6.56 ps
Sign-off setup SS / TT / FF     +0.51 / +85.5 /       +17.9 / +84.3 /
                                +107.5 ps             +104.2 ps
Sign-off hold FF, both modes    +5.11 ps              +5.97 ps
CK_CORE SS, late arrivals       384.6 / 64.7 ps       366.9 / 55.6 ps
CK_CORE FF, late arrivals       276.5 / 56.7 ps       252.5 / 37.0 ps
CK_CORE mean at SS              326.4 ps              312.2 ps
Hold cells                      6,093                 5,591
Cells added by the layout       22,587                22,097
Final cells                     112,187               111,697
==============================  ====================  ====================

In c1 the worst setup at SS is a staging A macro's read data into a read
register (``u_bank0_data7`` ``rd_out[47]`` into
``u_staging_a.g_read[0].stored[495]``), and the worst hold at FF a write tag
register into a macro's write data (``u_staging_a.write_tag_q[1]`` into
``u_bank0_meta`` ``wd_in[9]``). ``host_ready``'s worst setup is +27.2 ps at
SS. The scan order, the chains and every stage before the tree are b5's.

Own checks on c1: ``make clock_report`` passed (its new pending rule, with
the row for CK_CORE then listed, failed on the clock that now met its limits,
as it must), lane report 0 failures (capture arrivals within 3.9 ps on A and
5.9 ps on B), floorplan check except the listed utilisation, outline 0
failures, cell arcs 0 of 2, SLVT 2.75%, scan flush of 32 chains, four-state
check, equivalence and the cell report with its failing case. ``make views``
and the LEF check passed; the timing check of the views failed in ``shift``
(2,439 differences over three runs): with the exception, the block no longer
times the inputs' hold into D pins, which the abstract still asks for. With
commit 5ea498c, which let an input's hold in the abstract be the more
pessimistic in ``shift`` and was reverted with the exception, it passed
(``runs/views-check-eleventh.txt``); that version failed on an abstract whose
``host_ready`` hold was 3 ps more optimistic than the block's.

Whole sign-off run
------------------

``signoff run signoff/rrb.toml --record -j 8`` with ``build/`` on c1
(6,167 s, ``runs/signoff-eleventh.txt``) gave SIGNOFF FAIL: 26 groups
passed, ``constrained`` and ``clocks`` failed.

* constrained 18 of 19: ``port_hold``, 810 ports timed against a clock for
  setup with their hold cut. For most inputs D pins are the only hold ends
  in shift, so the exception left them with no hold check at all, which
  sign-off refuses for a synchronous port.
* clocks 17 of 19: ``slew/func/TT`` and ``slew/shift/TT``, 71.2 ps against
  60 ps at ``u_error_tracker.g_buffer[4].lane_q[29]``'s clock pin, 4 of
  30,268 pins. Its leaf net ``clknet_leaf_4__033240_`` (eight loads, the
  same pins as in b5) was routed 125.3 um long in c1 against 95.7 um in b5.
* Passed: slack with setup +17.9 ps at SS, hold +5.97 ps at FF in both modes;
  CK_CORE port registers at most 22.8 ps from the mean at SS (b5 28.0), 16.5
  TT, 13.5 FF; drc 3 of 3; IR VDD 9.99 mV (1.43%), VSS 10.50 mV (1.50%);
  power 305.4 mW; mutants with the same survivors as b5 (9, 12; 94).

The run wrote its figures to ``runs/signoff.csv``; that file was put back to
b5's record, which is the layout that the flow builds.

Outcome
-------

Both changes were reverted, and the flow builds b5 again. The CK_CORE miss
stays listed in ``signoff/pending`` (key ``clock_report/CK_CORE_slow``),
which ``make clock_report`` now reads; kept from this pass are that rule and
the updated pipeline model. The next attempt is one layout with:

* the exception narrowed to ``host_ready`` and ``sch_cmd_ready``, which keep
  their shift hold into the clock gates' enables, so no port loses its hold;
  the views' timing check must then allow those two inputs' more pessimistic
  abstract hold in ``shift``, as commit 5ea498c did for all inputs;
* the west feed of this pass, with its delay picked in the stage from the
  branches' routed arrivals (trial c2 below);
* the leaf's slew mended, by a larger leaf driver or its route kept short,
  as part of the clock ECO.

Trial c2
--------

After the revert, a snapshot of the sources ran the first two points from
b5's tree on: the shift exception from ``host_ready`` and ``sch_cmd_ready``
alone, and the west feed of c1 unchanged. Sign-off ran ``--only
slack,clocks,constrained`` from the snapshot, and ``make clock_report``'s
script ran on its layout.

* The shift-hold stage inserted 1,270 hold buffers (b5 1,279, c1 728); the
  leaf net of c1's slew miss routed 101.2 um long (b5 95.7, c1 123.9).
* The functional ECO ended at +8.61 ps of setup and +5.64 ps of hold, and
  sign-off's slack passed 36 of 36: setup +7.9 ps at SS
  (``u_cmd_queue_a.in_addr[28]``), hold +5.70 ps at FF in both modes.
* CK_CORE missed: 380.9 ps insertion and 76.6 ps spread at SS in the late
  arrivals (FF 263.1 / 53.6 ps), and 76.6 ps of spread in sign-off's tables.
  The same chain of three buffers that put c1's west branch inside the east
  branches' range does not do so on c2's routes, so the feed's delay has to
  follow the routed arrivals of the branches, not be fixed in the script.

The three trials on b5's routes, c1 and c2 ran no further than recorded
here; ``clocks`` and ``constrained`` of c2 had not finished when this record
was written.
