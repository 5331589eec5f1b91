Maoming-RRB integration
=======================

The chip holds four instances of ``rrb``, one per DDR5 channel, each placed
with its south edge against that channel's PHY. The block is a hard macro with
its own clock trees, power grid and scan chains. The chip routes the PHY lanes
straight into its south edge, the host return out of its north edge and the
scheduler and ring at its west edge, drives ``ck_core`` from the chip's clock
spine and lands its supply grid on the block's M9 straps. These notes, with the
views listed at the end, are meant to be enough to place and time the four
instances without opening the block.

The figures come from the layout of release 1.1, which ``make signoff``
built on commit 646dc9a in a clean clone (build folder ``build/rrb`` of that
clone), and which sign-off passed. Each one names the run that made it. Four
runs recur:

* the release 1.1 run, ``make signoff`` on commit 646dc9a in a clean clone
  (``signoff run signoff/rrb.toml --record -j 4``, SIGNOFF PASS, then the
  project's own checks; ``runs/signoff-seventh.txt``),
* ``make clock_report`` and ``make lane_report`` in that run
  (``scripts/clock_report.tcl`` on its ``final.def`` and ``final.spef``, at SS
  and FF; ``runs/clock-report-seventh.txt``, ``runs/lane-report-seventh.txt``),
* the three-corner session, a one-off OpenROAD session on the release 1.0
  layout (commit 0554e78) that loads the design as ``make clock_report`` does,
  with the TT libraries as a third corner and the same ``final.spef`` at every
  corner. Its script is not in the repository. The later passes kept that
  layout's trees and changed only routed repairs; its SS and FF clock figures
  are within 0.1 ps of those of the release 1.1 run,
* the fourth pass's sign-off run, ``signoff run signoff/rrb.toml --record -j 4
  --out build/signoff/whole2`` on the fourth routed pass
  (``runs/signoff-fourth.txt``), for the split of power between macros and
  cells.

The outline, pins, straps and scan chains were read from the release 1.0
layout, whose floorplan, placement and chains the later passes kept; the LEF
check on the release 1.1 views compared the outline and every pin with its
final DEF.

Outline and placement
---------------------

The outline below is read from the release 1.0 layout's ``final.def``.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Die                         329.076 x 152.010 um (50,023 um\ :sup:`2`)
Core (rows)                 324.756 x 147.690 um, 2.160 um inside each edge
Rows                        0.270 um high, site ``asap7sc7p5t``
Signal layers               M1 to M7, with pins on M4 and M5
Supply layers               M8 and M9 only, supply pins on M9 (M8 stubs)
==========================  ==============================================

Orientations. The block may be placed in R0 or in MY (FN in DEF). Both keep the
PHY pins on the south edge and the host pins on the north edge. Other
orientations turn the PHY edge away from the PHY and are not allowed. MY
mirrors the block about its vertical axis, so a pin at x in R0 lands at
329.076 - x, and the west and east edges trade places. In a mirrored instance:

* subchannel A lies on the east half of the south edge and B on the west half,
* the lanes of each subchannel run from 9 in the west to 0 in the east,
* within a lane, the valid is the westmost pin and bit 32l the eastmost,
* the scheduler, ring and ``ck_core`` pins are on the east edge and the test
  pins on the west edge, at the same heights as in R0.

The PHY placed against a mirrored instance must therefore be mirrored too, so
that every lane still runs straight north. Crossing the lanes in the chip's
wiring is not part of this plan, and it would need its own check of the data
window.

Halo. We recommend a placement halo of 2.16 um on all four sides. The block
keeps the same margin between its edge and its first row, so chip rows and
block rows stand at least 4.32 um apart, and the strip keeps chip cells off
the M4 and M5 tracks that lead out of the pins. The PHY sits at the halo
distance from the south edge.

Spacing. The channel between two instances carries the west-edge signals of
one and the east-edge signals of the other northward, while the host pins
leave to the north and the PHY pins to the south. With half of the vertical
tracks of M3, M5 and M7 (27.8, 20.8 and 15.6 tracks per um) left to these
signals after the chip's straps and vias, a channel takes about 32 signals per
um. Our recommendation, in two variants:

=========================  =================  ===================  =============
Arrangement, west to east  Channel signals    Gap between blocks   Row width
=========================  =================  ===================  =============
R0, R0, R0, R0             921 + 67           38.124 um            1,430.676 um
MY, R0, MY, R0             1,842 (scheduler)  62.640 um            1,455.192 um
                           134 (test)         13.608 um
=========================  =================  ===================  =============

With all four in R0 the instance pitch is 367.2 um. Each gap holds the two
halos and 33.8 um of channel, about 1,080 signals, for the 988 that cross it.
The mirrored pairs put the scheduler edges of two instances face to face, so
their ``ck_core`` pins stand 62.64 um apart at the north end of one channel
and can share one spine tap. Both variants keep every M9 strap of the four
instances on one 10.8 um grid (see Power), which sets the gaps to these
exact values. They are recommendations derived from the pin counts, and the
chip's own congestion analysis decides.

Pins
----

Every signal pin is 0.024 um wide and 0.6 um deep from the edge. The pin order
file (``flow/pin_order.txt``) fixes the order, and ``flow/pins.tcl`` spreads
the pins evenly on their layer's tracks. Positions are read from the release
layout's ``final.def`` and are given in R0.

=====  =====  ====  =============  =========================================
Edge   Layer  Pins  Pitch (um)     Interfaces, in order
=====  =====  ====  =============  =========================================
south  M5     664   0.480 - 0.528  PHY A lanes 0 to 4, ``rdclk_a``,
                                   ``rdclk_a_rst_n``, lanes 5 to 9, then PHY
                                   B in the same order (west to east)
north  M5     534   0.576 - 0.624  ``host_data`` 0 to 255, ``host_valid``,
                                   ``host_ready``, ``host_tag``,
                                   ``host_status``, ``host_data`` 256 to 511
west   M4     921   0.144 - 0.192  ring (2.220 to 18.108), ``sch_cmd_data``
                                   (18.252 to 120.732), ``sch_cmd`` control,
                                   ``sch_b`` reads and done, ``sch_a`` reads
                                   and done (to 149.436), ``core_rst_n``,
                                   ``ck_core`` (south to north)
east   M4     67    2.160 - 2.208  ``scan_in`` and ``scan_out`` in groups of
                                   four (3.228 to 142.092), ``scan_en``,
                                   ``scan_mode``, ``scan_clk`` (south to north)
=====  =====  ====  =============  =========================================

The PHY lanes follow the Maoming-RRB interface (section Port list): lane l of
``phy_a_data`` is bits 32l+31 to 32l, with ``phy_a_valid[l]`` beside it. Each
lane occupies one stretch of the south edge, bit 32l at its west end and the
valid at its east end in R0. The table gives the x range of the 33 pins of each
lane, pin centres in um from the block's west edge. It is generated by
``scripts/lane_pins.py`` from the release 1.0 layout's ``final.def``.

=================  ==========  ==================  ==================
Lane               Data bits   x in R0 (um)        x in MY (um)
=================  ==========  ==================  ==================
A0                 31 to 0     2.364 to 18.012     311.064 to 326.712
A1                 63 to 32    18.540 to 34.188    294.888 to 310.536
A2                 95 to 64    34.668 to 50.316    278.760 to 294.408
A3                 127 to 96   50.796 to 66.444    262.632 to 278.280
A4                 159 to 128  66.924 to 82.572    246.504 to 262.152
``rdclk_a``                    83.100              245.976
``rdclk_a_rst_n``              83.580              245.496
A5                 191 to 160  84.060 to 99.708    229.368 to 245.016
A6                 223 to 192  100.188 to 115.836  213.240 to 228.888
A7                 255 to 224  116.316 to 132.012  197.064 to 212.760
A8                 287 to 256  132.492 to 148.140  180.936 to 196.584
A9                 319 to 288  148.620 to 164.268  164.808 to 180.456
B0                 31 to 0     164.748 to 180.396  148.680 to 164.328
B1                 63 to 32    180.876 to 196.572  132.504 to 148.200
B2                 95 to 64    197.052 to 212.700  116.376 to 132.024
B3                 127 to 96   213.180 to 228.828  100.248 to 115.896
B4                 159 to 128  229.308 to 244.956  84.120 to 99.768
``rdclk_b``                    245.436             83.640
``rdclk_b_rst_n``              245.964             83.112
B5                 191 to 160  246.444 to 262.092  66.984 to 82.632
B6                 223 to 192  262.572 to 278.220  50.856 to 66.504
B7                 255 to 224  278.700 to 294.348  34.728 to 50.376
B8                 287 to 256  294.876 to 310.524  18.552 to 34.200
B9                 319 to 288  311.004 to 326.652  2.424 to 18.072
=================  ==========  ==================  ==================

Clocks
------

CK_CORE enters at ``ck_core`` on the west edge, on M4, 149.724 um from the
south-west corner and 2.286 um below the north-west corner (in MY, at the same
height on the east edge). ``core_rst_n`` is the pin below it, at 149.580 um.
The pin drives the clock mux with no buffer in between. From the mux a trunk
of SLVT buffers carries the clock to the centroid of the CK_CORE registers
(163, 92 um), and the tree below it reaches 22,798 sinks (the registers and
the 36 macros).

The chip's spine balances against the block's mean arrival. The block's port
budgets count from the CK_CORE edge at its registers, that is the edge at the
``ck_core`` pin plus the mean insertion M below. The constraints take that
mean over the registers alone, which moves it by less than 0.1 ps. To keep the
budgets as derived, the spine must deliver the edge to the ``ck_core`` pin of
each instance M earlier than to the chip's own registers that exchange data
with it (the scheduler and host side). We balance at TT. At SS and FF the mean
is 64.7 ps later and 33.7 ps earlier than at TT, and the chip's timing with the
Liberty views shows what that offset leaves. Sign-off checks that the CK_CORE
registers on port paths lie within 33 ps of the mean: the release 1.1 run found
all 1,363 within 22.9 ps at SS, 17.7 ps at TT and 14.5 ps at FF.

Insertion is the latest arrival at a sink, spread the range of the arrivals
and M the mean, all in ps from the clock's pin. The SS and FF rows are from
``make clock_report`` in the release 1.1 run.

========  ======  =========  ======  =====  =================================
Clock     Corner  Insertion  Spread  M      Run
========  ======  =========  ======  =====  =================================
CK_CORE   SS      376.7      55.4    315.5  ``make clock_report``
CK_CORE   TT      300.0      45.7    250.8  three-corner session
CK_CORE   FF      260.8      41.2    217.1  ``make clock_report``
RDCLK_A   SS      211.3      24.2    186.5  ``make clock_report``
RDCLK_A   TT      158.2      18.8    140.3  three-corner session
RDCLK_A   FF      133.0      17.8    116.6  ``make clock_report``
RDCLK_B   SS      227.0      42.3    188.4  ``make clock_report``
RDCLK_B   TT      177.7      38.3    142.6  three-corner session
RDCLK_B   FF      151.6      36.0    118.6  ``make clock_report``
RING_CLK  SS      181.6      2.6     166.8  three-corner session
RING_CLK  TT      135.8      2.5     125.0  three-corner session
RING_CLK  FF      113.0      3.7     103.6  three-corner session
========  ======  =========  ======  =====  =================================

The CK_CORE insertion at SS is 3.3 ps inside its limit of 380 ps, and its
spread 4.6 ps inside the limit of 60 ps.

RDCLK_A and RDCLK_B are the PHY's forwarded clocks. Each enters on M5 in the
middle of its ten lanes (``rdclk_a`` at x = 83.100 um, ``rdclk_b`` at 245.436
um in R0) and reaches only its own subchannel. The data and valids of a lane
must be valid at the block's pins from 560 ps to 1,310 ps after the rising
edge of RDCLK at the ``rdclk`` pin (Maoming-RRB interface, section PHY bursts).
The chip's wiring from the PHY therefore has to keep each lane and its
forwarded clock matched, so that this window holds at the pins. The capture
flops sample on the falling edge, which reaches them 625 ps plus the lane's
insertion after the rising edge at the pin, about 809 to 818 ps at SS. Beyond
the window the block leaves 104.6 ps of setup (FF, lane A3) and 461.9 ps of
hold (SS, lane B0) at the PHY pins (``make lane_report`` in the release 1.1
run). That is margin and not a budget for the chip.

The per-lane figures are taken at the capture flops. Insertion at SS, spread
(worse of SS and FF) and setup slack are from ``make lane_report`` in the
release 1.1 run, and insertion at TT from the three-corner session on the
release 1.0 layout. Across the
ten lanes the capture arrivals span 6.7 ps on A and 13.0 ps on B at SS (limit
60 ps).

====  ============  ============  ======  ========  ========
Lane  Ins. SS (ps)  Ins. TT (ps)  Spread  Setup SS  Setup FF
====  ============  ============  ======  ========  ========
A0    184.4         137.9         1.2     137.5     106.3
A1    184.9         137.9         1.2     139.1     106.5
A2    185.5         138.3         1.4     140.6     106.3
A3    186.1         138.4         2.4     139.8     104.6
A4    189.1         139.5         3.2     139.3     105.6
A5    189.1         141.9         4.0     140.8     105.9
A6    190.1         142.0         1.4     142.2     107.8
A7    190.1         142.0         0.8     141.1     107.7
A8    191.4         144.1         3.0     142.5     108.2
A9    190.7         143.1         0.8     142.6     109.4
B0    193.3         149.5         1.8     152.1     120.7
B1    193.3         149.5         12.0    143.3     107.6
B2    185.6         140.0         2.3     143.0     107.0
B3    191.4         143.8         4.9     144.6     108.5
B4    192.1         144.6         3.4     146.0     110.3
B5    192.2         144.3         4.0     144.6     109.2
B6    192.6         144.5         1.5     144.3     108.8
B7    192.5         144.6         4.8     142.2     108.1
B8    188.0         143.1         3.2     141.1     107.8
B9    186.7         141.9         1.1     142.5     109.8
====  ============  ============  ======  ========  ========

Port budgets
------------

The budgets are derived in the Maoming-RRB specification (section Port
budgets) and set in ``constraints/rrb_func.sdc``. Every data input is
registered just inside the block's edge and every output comes from a
register. CK_CORE and RING_CLK ports count from the edge at the block's mean
register arrival, and the PHY ports from RDCLK at its pin. Slacks are the worst
of each group in the three-corner session, setup then hold, at SS, TT and FF.

=============  ===  =========  ===============  =====================  ===================
Interface      Dir  Max / min  Against          Setup SS / TT / FF     Hold SS / TT / FF
=============  ===  =========  ===============  =====================  ===================
host           in   267 / 0    CK_CORE mean     61.9 / 158.6 / 201.6   69.2 / 39.9 / 22.8
host           out  267 / 0    CK_CORE mean     38.6 / 148.5 / 209.4   142.4 / 89.1 / 59.0
scheduler      in   333 / 0    CK_CORE mean     4.2 / 84.4 / 130.4     24.5 / 13.3 / 6.1
scheduler      out  333 / 0    CK_CORE mean     69.1 / 145.3 / 184.8   124.7 / 80.7 / 55.3
ring           in   4000 / 0   RING_CLK mean    5365 / 5481 / 5543     135.0 / 95.5 / 70.8
ring           out  4000 / 0   RING_CLK mean    5407 / 5509 / 5565     159.8 / 102.7 / 70.8
PHY A          in   560 / 60   RDCLK_A at pin   145.1 / 120.2 / 106.8  466.2 / 519.6 / 549.6
PHY B          in   560 / 60   RDCLK_B at pin   145.7 / 121.7 / 109.2  456.7 / 508.2 / 538.1
=============  ===  =========  ===============  =====================  ===================

The slacks in the table are of the release 1.0 layout. In the release 1.1
run the worst setup at SS is +0.9 ps, from the scheduler input
``sch_a_rd_kind[0]`` to ``u_control_b.rd_ready``, so the scheduler inputs' 333
ps is a hard limit for the chip. Sign-off's slack check passed in both modes
at every corner.

What the chip must deliver, in ps after the edge at the block's clock pin, is
the budget moved by M. An input must arrive no earlier than M and no later
than M plus its budget. An output changes no earlier than M and is stable at
the latest M + 646 - D for a budget D (M + 9,700 - D on the ring), and the
chip then has D ps to its own register, counted to the next edge at M. The
table takes M as the constraints do (three-corner session): 315, 251 and 217
ps for CK_CORE and 167, 125 and 104 ps for RING_CLK at SS, TT and FF.

==============  ==========  ==========  ==========
Window at pin   SS          TT          FF
==============  ==========  ==========  ==========
host in         315 - 582   251 - 518   217 - 484
scheduler in    315 - 648   251 - 584   217 - 550
host out        by 694      by 630      by 596
scheduler out   by 628      by 564      by 530
ring in         167 - 4167  125 - 4125  104 - 4104
ring out        by 5867     by 5825     by 5804
PHY in          560 - 1310  560 - 1310  560 - 1310
==============  ==========  ==========  ==========

The four resets are asynchronous. Each only has to reach its synchroniser
within one core period (666 ps), with no relation to any clock. In functional
mode ``scan_in`` and ``scan_out`` are bounded the same way, and ``scan_mode``,
``scan_en`` and ``scan_clk`` are held low.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide, at a pitch of 10.8 um
and the full height of the die (``flow/pdn.tcl``, and the PINS and SPECIALNETS
of the release 1.0 layout's ``final.def``). VSS has 30 straps centred at x = 6.48 +
10.8k um (up to 319.68) and VDD 30 straps at x = 11.88 + 10.8k um (up to
325.08), so the two nets alternate 5.4 um apart. In MY the VDD centres move to
3.996 + 10.8k um and the VSS centres to 9.396 + 10.8k um from the instance's
west edge. The M8 straps below run east to west at the same pitch (VDD at y =
9.99 + 10.8k um, 13 straps, and VSS at 4.59 + 10.8k um, 14 straps) and end at
the west and east edges in 40 nm pin stubs. The IR run did not use those.

The chip's grid must land on every M9 strap of both nets, along its length,
either from the layer above or by continuing the straps past the north and
south edges. The instance pitches recommended under Outline and placement put
all straps of the four instances on one 10.8 um grid, so that one chip M9 grid
can continue every strap.

The IR figures below are from the release 1.1 run. The IR check fed each net at
all of its M9 pin shapes (90 per net, three per strap) at the ideal supply
along each strap's full length. It ran at TT (0.7 V) with the power of the
functional workload (``[power]`` in ``signoff/rrb.toml``, mode ``func``,
workload ``test=workload``), 303.1 mW per instance, of which about 258 mW is
the macros (258.4 mW in the fourth pass's run). That power is an estimate,
because the macros' share comes from their Liberty view and the 3 mW per macro
of the specification.

====  =====================  ==============================================
Net   Static drop at TT      Worst point
====  =====================  ==============================================
VDD   8.61 mV (1.23% of      a CK_CORE leaf buffer at (134.24, 68.85)
      0.7 V)
VSS   8.53 mV (1.22% of      a CK_CORE macro clock buffer at
      0.7 V)                 (250.24, 64.26)
====  =====================  ==============================================

The Maoming-RRB specification (section Power plan) sets the limit at 3% per
rail at the slow corner's 0.63 V, so each rail may drop 18.9 mV from the
block's M9 pins to its cells. That is the block's own share, and the chip's
grid above the M9 pins has a share of its own. The block's static drop of 8.61
mV on the worse rail is 1.37% of 0.63 V and well inside its share. If the chip
holds one 3% budget from its bumps to the cells instead, the block takes 8.61
of the 18.9 mV and leaves 10.3 mV (1.63%) to the bumps and the chip's grid down
to the M9 straps. Because the IR run held every strap at the supply along its
whole length, that share has to cover the straps too. The drop at SS has not
been run. Four instances draw about 1.21 W, 0.43 A per instance at 0.7 V.

Resets
------

Each reset is active low and is synchronised in its own domain, so it may be
asserted and released at any time. No order between the four resets is
required. Every clock must run while any reset is low. At power-up we hold all
four low together with the clocks running, each for at least its minimum, and
release them in any order. The minimum low times (32 CK_CORE, 16 RDCLK and 8
RING_CLK cycles, about 21.3 ns, 20 ns and 80 ns) and what each reset does alone
are given in the Maoming-RRB interface (section Clocks and resets), and the
minimums are derived in the specification (section Resets).

In short, a reset of CK_CORE alone ends every read in flight without an answer
and resets both sides of all lane FIFOs, so the scheduler must release what it
holds for those reads. A reset of ``rdclk_a_rst_n`` or ``rdclk_b_rst_n`` alone
aborts that subchannel only, and ``ring_rst_n`` alone drops the ring frame in
flight. After a core or RDCLK reset the read readies rise again 512 CK_CORE
cycles (341 ns) after the reset has ended and the subchannel has been swept,
as the interface describes in section Subchannel abort.

``core_rst_n`` sits beside ``ck_core`` on the west edge, ``ring_rst_n`` at
2.364 um on the same edge beside ``ring_clk``, and each RDCLK reset beside its
forwarded clock on the south edge. In scan mode the reset synchronisers are
forced inactive, and every domain must be reset after scan.

Scan
----

The block has 32 scan chains, ``scan_in[i]`` to ``scan_out[i]`` for chain i,
with ports on the east edge. Each chain stays inside one functional clock tree,
and the falling-edge capture flops lead the RDCLK chains. Lengths are from
``build/rrb/scan_chains.txt`` of the release 1.0 layout, written by its scan
stitch.

========  ========  =======================  ======
Chains    Domain    Flops a chain            Flops
========  ========  =======================  ======
0 - 22    CK_CORE   989 or 990               22,762
23 - 26   RDCLK_A   838 or 839 (82 or 83     3,354
                    falling-edge first)
27 - 30   RDCLK_B   838 or 839 (the same)    3,354
31        RING_CLK  149                      149
========  ========  =======================  ======

The longest chain takes 990 shift cycles. In shift, ``scan_mode`` and
``scan_en`` are both 1 and the four functional clocks are stopped low.
``scan_mode`` switches the four clock muxes to ``scan_clk`` and forces the
reset synchronisers inactive, and ``scan_en`` makes every scan flop take its
scan input and opens every clock gate. ``scan_mode`` changes only with the
functional clocks stopped. SCAN_CLK is timed at a 10 ns period, and in shift
every port has 2,000 ps in and out against the SCAN_CLK mean arrival
(``constraints/rrb_shift.sdc``). That mean was 524.6 ps at SS, 406.9 ps at TT
and 344.3 ps at FF from ``scan_clk`` in the release 1.1 run's clocks check.

Hand-off
--------

The views come from the release 1.1 layout (``make signoff`` on commit
646dc9a) with the view scripts of commit 8d0a300; release 1.1 is tagged
``v1.1``. ``make
views`` writes them into ``build/views``, after ``make gds`` and ``make
lane_report``. Both own checks of the views passed on them
(``runs/views-check-seventh.txt``): the Liberty abstracts against the block's
own timing on its SPEF (6 runs, every port and clock within 2 ps) and the LEF
against the final DEF (outline and 2,188 pin shapes). The abstract writer
leaves out paths through a cell's arc from one output to another (FAx1 CON to
SN), so ``make views`` raises the setup tables of ``host_ready``, the one
input whose worst path passes such an arc, by the block's own figure: 16.1 ps
at SS, 9.4 ps at TT and 1.1 ps at FF in ``func``, 16.2, 9.5 and 0.8 ps in
``shift`` (``build/views/work/corrections_*.txt``).

=======================  ====================================================
File                     Contents
=======================  ====================================================
``rrb.gds``              merged layout with the standard, tap and filler
                         cells (the kit has no metal fill, and the staging
                         macro has no layout in the kit, so it stays an
                         empty cell)
``rrb.lef``              abstract: outline, signal pins on M4 and M5, the
                         M9 supply pins and obstructions
``rrb_func_SS.lib``      Liberty abstract of the ``func`` mode at SS
``rrb_func_TT.lib``      the same at TT
``rrb_func_FF.lib``      the same at FF
``rrb_shift_SS.lib``     Liberty abstract of the ``shift`` mode at SS
``rrb_shift_TT.lib``     the same at TT
``rrb_shift_FF.lib``     the same at FF
``rrb.v``                final netlist without the physical-only cells, for
                         timing and simulation
``rrb_physical.v``       final netlist with the tap and filler cells and the
                         supply connections, for LVS
``rrb.spef``             extracted parasitics, one file for every corner
``rrb_func.sdc``         stand-alone constraints of ``func``, with the port
                         budgets as numbers
``rrb_shift.sdc``        the same for ``shift``
``pin_order.txt``        the pin order of the floorplan
``lane_report.txt``      the per-lane report of ``make lane_report``
=======================  ====================================================

The block is signed off: the release 1.1 run gave SIGNOFF PASS with an empty
pending list, and so did a run with the release bars on the same build
(``runs/signoff-release-1.1.txt``). What the chip should know:

* Hold at FF is +7.9 ps in both modes, which leaves the 5 ps that the
  specification keeps for the chip's own reading of the block's paths.
* The sign-off command's timer leaves out the CON-to-SN arcs of FAx1 (its
  warning "timing group from output port"); the flow's timer and the views'
  block timing include them, and the abstracts carry them (above).
* The TT clock figures come from the three-corner session on the release 1.0
  layout, which is no make target.
* The static drop was run at TT only, with ideal supply along every M9 strap.
  Current density was not judged.
* Scan capture (``scan_mode`` 1, ``scan_en`` 0) has no constraint file, and
  only the ``func`` and ``shift`` modes are timed.
