Fifth routed pass: the CK_CORE insertion
========================================

The fourth pass missed the CK_CORE insertion of 380 ps at SS (406.1 ps after
routing). This pass tried the three structures that the plan and its review
name, and two smaller changes that the first of them pointed to. Each trial
ran the flow from the clock tree stage to the final database in a scratch
build folder of its own (expA to expE4), from the fourth pass's placed
database, except the RTL trials, which were synthesised and placed anew. Each
routed trial is judged by ``make clock_report`` (``scripts/clock_report.tcl``)
and, stage by stage, by ``make clock_paths`` (``scripts/clock_paths.tcl``) on
its routed and extracted layout. The landed flow is that of expE4; ``make
signoff`` rebuilt it from a clean clone (see the whole run below).

=====================================  ================  ================  ===========  ==============
Trial                                  CK_CORE SS        CK_CORE FF        Setup SS     Result
                                       insertion/spread  insertion/spread  (flow, ps)
=====================================  ================  ================  ===========  ==============
fourth pass                            406.1 / 44.5      280.0 / 36.7      +4.3 (s/o)   miss
expA: root and trunk (attempt 3)       386.1 / 51.1      270.2 / 44.7      +3.9         miss
expB: planned H-tree (attempt 1)       535.9 / 213.4     370.6 / 144.8     -15.4        miss
expC: gates split in the RTL           no closed route   no closed route   -116 at GR   did not route
(attempt 2)
expD: RTL split with expA's tree       no closed route   no closed route   -93 at GR    did not route
expE2: expA, large gates raised        376.8 / 53.6      260.9 / 41.5      -9.2         meets
expE3: expE2, wide trunk wires         388.5 / 65.2      271.6 / 52.2      -167         miss
expE4: expE2, gates in SLVT (landed)   376.6 / 55.3      260.8 / 41.2      -7.1         meets
=====================================  ================  ================  ===========  ==============

The setup column is the flow's own figure after the routed ECO (sign-off's for
the fourth pass). Sign-off's slack check passed all 36 items on expE2
(``signoff run signoff/rrb.toml -D layout=FOLDER --only slack,clocks`` on the expE2 folder; its
clock audit was stopped unfinished when the landed flow was chosen), and the
whole run below gives the landed layout's figures.

Attempt 3: root and trunk (expA)
--------------------------------

The fourth pass's 50 ps at the clock mux was not the mux: the tree builder
roots CK_CORE at the pin and had put a BUFx24 on the 5 um from ``ck_core`` to
the mux (23.5 ps). The flow now takes that buffer out after the tree is built,
and the mux (20.9 ps) is driven from the pin. The trunk ends at the weighted
centroid of the CK_CORE registers (163.3, 91.8 um; a clock gate counts once
for each register behind it) instead of the die's centre (164.5, 76.0 um).
Most CK_CORE registers sit north of the centre (median y 106 um), not in the
south band as the plan assumed. The end point itself gains little: with the
root at the northwest corner, any end point inside the box between the root
and the far corner gives the same Manhattan path to the farthest register.
The trunk end came 23 ps earlier (139.5 ps against 162.6), and the latest
register 20 ps earlier, but the tail still came from the large gated groups.

Stage by stage at SS (late arrival at each driver's output, ps):

::

    CK_CORE registers 22798, late arrival at SS: earliest 330.9, median 355.5, latest 386.2 ps

    latest register u_staging_a.g_read[1].stored[290]$_DFF_P_/CLK, 386.2 ps
      u_ck_core_mux.u_cell                     AO21x2_SL                23.3
      clkbuf_0__031932_                        BUFx24_SL                51.2
      ck_core_trunk_1                          BUFx16f_SL               87.4
      ck_core_trunk_2                          BUFx16f_SL              139.5
      clkbuf_1_0__f_ck_core_trunk_2_out        BUFx16f_SL              188.1
      clkbuf_leaf_1_ck_core_trunk_2_out        BUFx24_SL               236.6
      clkbuf_leaf_7_ck_core_trunk_2_out        BUFx12f_SL              269.8
      u_staging_a.g_read[1].u_gate.u_cell      ICGx8DC_SL              301.0
      clkbuf_2_0__f__031926_                   BUFx12f_SL              343.0
      clkbuf_leaf_4__031926_                   BUFx6f_SL               380.6

    earliest register u_host_port.g_head[7].stored[0]$_DFF_P_/CLK, 330.9 ps
      u_ck_core_mux.u_cell                     AO21x2_SL                23.3
      clkbuf_0__031932_                        BUFx24_SL                51.2
      ck_core_trunk_1                          BUFx16f_SL               87.4
      ck_core_trunk_2                          BUFx16f_SL              139.5
      clkbuf_1_1_0_ck_core_trunk_2_out         BUFx24_SL               180.5
      clkbuf_2_3__f_ck_core_trunk_2_out        BUFx12f_SL              214.2
      clkbuf_leaf_8_ck_core_trunk_2_out        BUFx16f_SL              247.1
      clkbuf_leaf_48_ck_core_trunk_2_out       BUFx6f_SL               274.0
      u_host_port.g_head[7].u_gate.u_cell      ICGx8DC_SL              299.9
      clkbuf_leaf_2__032753_                   BUFx6f_SL               329.8

Attempt 1: the planned H-tree (expB)
------------------------------------

The sinks were split four times into halves of equal register weight across
the longer side, giving 16 taps at the weighted centroids of their groups,
with each H-tree node midway between its two children, and a trunk of three
SLVT buffers from the mux to the H-tree's root (165.4, 92.0 um). The tree
builder then built only the nets below the taps, below every clock gate and
the other clocks' roots, which it must be given as a list. Its estimate after
the tree already put the register mean at 369 ps (expA: 300 ps). The taps
were reached at about 280 ps, as the tree builder's own third level is in
expA, but below them the tree builder added its root buffer and two levels,
and below each clock gate up to four more, because listed nets are built
one by one: it neither sizes the clock gates (an ICGx1 led the latest path)
nor balances the taps and gated nets against each other. The RDCLK trees,
whose lane FIFO gates also had to be listed, lost their balance too (RDCLK_A
spread 134 ps at SS). A tap weighted by registers can hold from 4 to 867
sinks of its own, which no depth cap evens out.

::

    CK_CORE registers 22762, late arrival at SS: earliest 305.6, median 436.8, latest 535.8 ps

    latest register u_error_tracker.g_buffer[7].lane_q[50]$_DFF_P_/CLK, 535.8 ps
      u_ck_core_mux.u_cell                     AO21x2_SL                23.0
      ck_core_trunk_0                          BUFx24_SL                50.2
      ck_core_trunk_1                          BUFx16f_SL               86.9
      ck_core_trunk_2                          BUFx16f_SL              135.3
      ck_core_htree_0                          BUFx16f_SL              185.9
      ck_core_htree_01                         BUFx16f_SL              225.9
      ck_core_htree_010                        BUFx16f_SL              253.3
      ck_core_htree_0101                       BUFx16f_SL              281.4
      clkbuf_0_ck_core_htree_0101_out          BUFx24_SL               310.7
      clkbuf_leaf_4_ck_core_htree_0101_out     BUFx4_SL                355.8
      u_error_tracker.g_buffer[7].u_buffer_gate.u_cell ICGx1_SL                388.1
      clkbuf_0__032742_                        BUFx24_SL               420.4
      clkbuf_1_0_0__032742_                    BUFx24_SL               456.0
      clkbuf_2_0__f__032742_                   BUFx24_SL               495.3
      clkbuf_leaf_4__032742_                   BUFx12f_SL              533.4

    earliest register u_host_port.queue_write[0]$_DFFE_PP_/CLK, 305.6 ps
      u_ck_core_mux.u_cell                     AO21x2_SL                23.0
      ck_core_trunk_0                          BUFx24_SL                50.2
      ck_core_trunk_1                          BUFx16f_SL               86.9
      ck_core_trunk_2                          BUFx16f_SL              135.3
      ck_core_htree_0                          BUFx16f_SL              185.9
      ck_core_htree_01                         BUFx16f_SL              225.9
      ck_core_htree_011                        BUFx16f_SL              256.5
      ck_core_htree_0110                       BUFx16f_SL              279.8
      clkbuf_0_ck_core_htree_0110_out          BUFx24_SL               305.2

Attempt 2: clock gates split in the RTL (expC, expD)
----------------------------------------------------

Eight gates drove more than 128 registers: the staging read registers of
both banks of both subchannels and the three host output queue entries (532
each) and the error tracker's partial check symbols (256). Following the
host head's existing pattern, the RTL gave each 64 bits (and the tag and
status) a gate of its own, and the partial symbols one gate each half. The
bench, coverage and mutants passed on it (16 of 16, 3 of 3, 30 of 30 and 19
of 20 with the one equivalent survivor). After the tree, the register mean
fell from 330.2 to 313.2 ps in the estimate (expC, the fourth pass's tree
flow), and from 299.8 to 288.3 ps with expA's tree (expD).

Neither layout routed. The new netlist placed differently and came out of
global routing with far worse timing (WNS -116 ps after repair in expC, -93
ps in expD, against -35 ps in expA), and the repair buffers raised the tracks
over 115% of what detailed routing can fill from 18,110 to 27,879. Detailed
routing then stopped after five and six rounds with 8,092 and 7,837
violations, 2,077 and 2,003 of them shorts on M6 over subchannel A's third
macro pair (x 110 to 150 um, y 40 to 100 um), where M6 is the only free
horizontal layer over the macros. Extraction refuses such a layout, so no
clock report after routing exists for either. Making this netlist route would
take floorplan work on the macro band, and the RTL stays at its freeze.

Large gated groups one level up (expE2)
---------------------------------------

In expA the tree builder had put the eight large gates at the same depth as
the small ones, with two levels below each against none or one, so their
registers came 40 to 60 ps after those of the small gates. After the tree is
built, each such gate now takes its clock from the input net of the buffer
that drove it, one stage earlier, and a buffer left with no load is removed.
The tail moved to ungated registers and the insertion to 376.8 ps.

Wide trunk wires (expE3), left out
----------------------------------

Trunk and long tree nets at four times the width (spacing twice) gained 5 ps
of register mean in the estimate, but the wide wires changed global routing
around them: WNS -117 ps after repair at global routing, -167 ps after the
routed ECO (a path to ``u_sched_port.sch_cmd_valid``), and a spread of 65 ps.

Clock gates in SLVT (expE4), landed
-----------------------------------

The tree builder sizes the gates it drives and had taken LVT cells for 96 of
the CK_CORE gates; one of those led the latest path in expE2. Each now takes
the SLVT cell of its own size, which has the same layout. The register mean
fell by 3 ps, the insertion stayed at 376.6 ps (a macro pin; the latest
register is at 370.5 ps), and the spread is 55.3 ps against 60.

::

    CK_CORE registers 22762, late arrival at SS: earliest 316.2, median 339.8, latest 370.5 ps

    latest register u_staging_a.forward_q$_DFF_P_/CLK, 370.5 ps
      u_ck_core_mux.u_cell                     AO21x2_SL                23.3
      clkbuf_0__031932_                        BUFx24_SL                51.3
      ck_core_trunk_1                          BUFx16f_SL               87.4
      ck_core_trunk_2                          BUFx16f_SL              135.7
      clkbuf_1_0__f_ck_core_trunk_2_out        BUFx16f_SL              183.9
      clkbuf_2_1__f_ck_core_trunk_2_out        BUFx12f_SL              221.4
      clkbuf_leaf_5_ck_core_trunk_2_out        BUFx16f_SL              258.1
      clkbuf_4_3__f_ck_core_trunk_2_out        BUFx6f_SL               297.2
      clkbuf_leaf_90_ck_core_trunk_2_out       BUFx6f_SL               328.9
      clkbuf_leaf_217_ck_core_trunk_2_out      BUFx12f_SL              359.9

    earliest register u_staging_b.g_read[0].stored[453]$_DFF_P_/CLK, 316.2 ps
      u_ck_core_mux.u_cell                     AO21x2_SL                23.3
      clkbuf_0__031932_                        BUFx24_SL                51.3
      ck_core_trunk_1                          BUFx16f_SL               87.4
      ck_core_trunk_2                          BUFx16f_SL              135.7
      clkbuf_1_1_0_ck_core_trunk_2_out         BUFx24_SL               177.1
      clkbuf_2_4__f_ck_core_trunk_2_out        BUFx24_SL               216.3
      u_staging_b.g_read[0].u_gate.u_cell      ICGx8DC_SL              254.7
      clkbuf_2_3__f__031927_                   BUFx12f_SL              283.4
      clkbuf_leaf_16__031927_                  BUFx24_SL               315.1

First release run
-----------------

``make signoff`` in a clean clone of commit 2cd1459 built the layout of expE4
again (its ``final.def`` equal to expE4's byte for byte) and ran the whole
sign-off. The run was stopped once two checks had failed, because both
needed a change of the flow:

::

    FAIL  electrical   12 of 13 items passed, 1352 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: host_ready
    FAIL  slack        34 of 36 items passed, 1358 s
            fail hold/shift/TT: -0.004494 ns (at least 0), sch_a_rd_kind[1] to u_cmd_queue_a.demand_pushed$_DFF_P_/D; ...
            fail hold/shift/FF: -0.010743 ns (at least 0), sch_a_rd_kind[1] to u_cmd_queue_a.demand_pushed$_DFF_P_/D; 3 of 62680 endpoints miss, ...

The port buffer of ``host_ready`` had gone at global routing, where setup
repair took out the hold buffer behind the pin and joined the pin to an
OA22 and a new hold buffer. The functional ECO now puts a BUFx4f behind every
input port (clocks and test controls left out) that reaches anything but one
buffer, before its routed repair: ``host_ready`` and ``sch_a_rd_valid``. Both
ECO stages also extract before they read the SDC. In a trial from the routed
database (expF) the repair took setup from -93 ps back to -7.2 ps (flow
figure), hold stayed at 8.1 ps and the clock report was unchanged (376.6 ps
and 55.3 ps at SS).

Second release run
------------------

``make signoff`` in a clean clone of commit 0554e78 (flow 20.5 minutes)
built the layout of expF again, byte for byte. The port buffer check passed,
but shift hold failed on the same path by the same amount (-4.0 ps at TT,
-10.7 ps at FF). The flow's extraction had not been seen by the timer when
the SDC was read: the router's extraction reaches timing only through a SPEF
or with ``-for_timing``. A session that extracted with ``-for_timing`` before
reading the SDC picked a register at 318.6 ps at FF as the reference, as
sign-off does (320 ps), and then saw the path at -8.9 ps; without it the
reference was a staging macro's clock pin at 195.8 ps. The routed repair's
own timing still reported +5.9 ps before and +8.1 ps after its round on that
layout, so it does not see the path as sign-off does.

With ``-for_timing`` in both ECO stages (expG, from the same routed
database), ``signoff run ... --only slack,electrical`` found shift hold at FF
at -0.5 ps, but setup in ``func`` at SS at -2.8 ps (``sch_a_rd_kind[0]`` to
``u_control_b.rd_ready``). That change did not land, so the release layout is
that of commit 0554e78, and its two shift hold items stand in
``signoff/pending``.

This run's sign-off was killed by the kernel's out-of-memory handler after 21
of its checks, while the expG slack check and a CI trial ran beside it
(lock, size, design, structure, placement, grid, crossings, bench, lvs,
macros, coverage, parasitics, electrical, corners, equiv, rtl and power had
passed). Its own checks then ran and passed: floorplan, clock report
(``runs/clock-report-fifth.txt``), lane report (``runs/lane-report-fifth.txt``),
SLVT share (4.85% of 110,448 cells), scan flush, reset check and
equivalence. The whole sign-off was then run again alone on the same build
(``runs/signoff-fifth.txt``). After 64 minutes it had passed every check but
slack (open on the two pending shift rows), routing (one Corner_Spacing
marker on M1, ``net20554``) and drc (three V0.M1.AUX.3 markers), and it was
stopped unfinished at the end of the session with the clocks and constraint
checks still running. The routing and DRC markers stand in
``signoff/pending``.

What stays open
---------------

The margin to 380 ps is 3.4 ps, and the spread has 4.7 ps to its limit. The
RTL split would take another 10 to 15 ps off the mean once its layout routes.
