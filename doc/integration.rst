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

The figures come from the layout of commit 40e7f3e (build b5,
``runs/routed-tenth.rst``), in which the block was repaired in the RTL and laid
out anew with the same flow (build folder ``build/rrb``). Each figure names the
run that made it. These runs recur:

* the whole sign-off run on build b5, ``signoff run signoff/rrb.toml --record``
  into ``build/signoff/rrb`` (the record run),
* ``make clock_report`` and ``make lane_report`` on build b5
  (``scripts/clock_report.tcl`` on its ``final.def`` and ``final.spef``, late
  arrivals at SS and FF, in ``runs/clock-report-tenth.txt`` and
  ``runs/lane-report-tenth.txt``),
* sign-off's timing tables of the record run, read by
  ``scripts/signoff_figures.py``: sink latencies at SS, TT and FF (midway
  between the early and the late arrival) and the worst slack of each port
  group.

The outline, pins and straps are release 1.1's, which the flow keeps fixed
(``make check_outline``: 0 failures against ``flow/outline_1.1.txt`` on
build b5); the scan chains were stitched anew.

Outline and placement
---------------------

The outline below is read from the release 1.0 layout's ``final.def`` and is
unchanged since.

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
(160.3, 92.7 um), and the tree below it reaches 23,409 sinks (23,373
registers, the 148 spare flops among them, and the 36 macros).

The chip's spine balances against the block's mean arrival. The block's port
budgets count from the CK_CORE edge at its registers, that is the edge at the
``ck_core`` pin plus the mean insertion M below. The constraints take that
mean over the registers alone, which moves it by less than 0.1 ps. To keep the
budgets as derived, the spine must deliver the edge to the ``ck_core`` pin of
each instance M earlier than to the chip's own registers that exchange data
with it (the scheduler and host side). We balance at TT. At SS and FF the mean
is 64.8 ps later and 33.9 ps earlier than at TT, and the chip's timing with the
Liberty views shows what that offset leaves. Sign-off checks that the CK_CORE
registers on port paths lie within 33.3 ps of the mean (group ``clocks``):
at most 28.0 ps at SS, 25.5 ps at TT and 24.4 ps at FF, 1,366 registers.

Insertion is the latest sink latency, spread the range of the latencies and M
their mean, all in ps from the clock's pin, as sign-off's timing tables of the
record run list them (midway between the early and the late arrival). ``make
clock_report`` reads the late arrivals instead: CK_CORE 384.6 ps insertion and
64.7 ps spread at SS, which miss the specification's 380 and 60 ps, and 276.5
and 56.7 ps at FF (``runs/clock-report-tenth.txt``); RDCLK_A 220.8 and 26.3 ps
at SS, RDCLK_B 210.5 and 26.8 ps.

========  ======  =========  ======  =====
Clock     Corner  Insertion  Spread  M
========  ======  =========  ======  =====
CK_CORE   SS      358.6      64.0    326.4
CK_CORE   TT      293.2      58.4    261.6
CK_CORE   FF      258.9      56.7    227.7
RDCLK_A   SS      203.2      12.5    194.8
RDCLK_A   TT      153.3      11.9    145.5
RDCLK_A   FF      128.5      14.6    120.2
RDCLK_B   SS      194.9      13.5    187.1
RDCLK_B   TT      149.1      11.7    142.0
RDCLK_B   FF      125.2      12.8    118.5
RING_CLK  SS      166.5      2.8     164.7
RING_CLK  TT      125.1      1.9     124.2
RING_CLK  FF      104.3      2.5     103.4
========  ======  =========  ======  =====

The CK_CORE tree misses the specification's skew of 60 ps and its insertion
of 380 ps at SS, the skew both in the timing tables and in the late arrivals,
the insertion in the late arrivals only. At TT and FF it meets both. For the
chip that means a wider spread of the block's own registers around M at SS.
The port budgets count from M, and the port registers' offsets from it are
within the check (above).

RDCLK_A and RDCLK_B are the PHY's forwarded clocks. Each enters on M5 in the
middle of its ten lanes (``rdclk_a`` at x = 83.100 um, ``rdclk_b`` at 245.436
um in R0) and reaches only its own subchannel. The data and valids of a lane
must be valid at the block's pins from 560 ps to 1,310 ps after the rising
edge of RDCLK at the ``rdclk`` pin (Maoming-RRB interface, section PHY bursts).
The chip's wiring from the PHY therefore has to keep each lane and its
forwarded clock matched, so that this window holds at the pins. The capture
flops sample on the falling edge, which reaches them 625 ps plus the lane's
insertion after the rising edge at the pin, about 809 to 821 ps at SS. Beyond
the window the block leaves 107.5 ps of setup (FF, lanes B0 and B1) and 465.5
ps of hold (SS, lane A1) at the PHY pins (``make lane_report`` on build b5).
That is margin and not a budget for the chip.

The per-lane figures are taken at the capture flops. Insertion at SS, spread
(worse of SS and FF) and setup slack are from ``make lane_report`` on build
b5 (late arrivals), and insertion at TT from sign-off's timing tables of the
record run (midway between early and late). Across the ten lanes the capture
arrivals span 3.3 ps on A and 6.3 ps on B at SS (limit 60 ps).

====  ============  ============  ======  ========  ========
Lane  Ins. SS (ps)  Ins. TT (ps)  Spread  Setup SS  Setup FF
====  ============  ============  ======  ========  ========
A0    193.0         143.5         0.9     143.9     109.6
A1    194.7         143.5         1.7     146.4     110.0
A2    193.6         142.5         1.2     147.2     109.4
A3    194.2         143.2         2.2     147.0     109.4
A4    194.4         144.1         1.4     146.8     110.1
A5    194.4         144.2         2.0     146.5     110.5
A6    194.6         144.4         1.1     146.8     109.9
A7    195.4         144.6         1.9     144.8     109.2
A8    195.8         145.4         1.7     147.3     110.7
A9    192.9         143.6         0.5     145.6     110.2
B0    183.8         138.9         1.0     140.2     107.5
B1    184.4         139.2         1.4     141.4     107.5
B2    186.0         140.9         2.3     141.6     107.6
B3    189.3         143.6         3.5     144.9     108.9
B4    187.3         142.1         2.2     144.6     108.3
B5    186.8         141.1         0.9     145.3     109.0
B6    190.0         142.3         2.3     143.2     108.9
B7    189.6         142.4         2.9     142.0     107.6
B8    187.8         141.7         2.2     141.9     107.7
B9    185.4         140.9         1.9     141.4     108.4
====  ============  ============  ======  ========  ========

Port budgets
------------

The budgets are derived in the Maoming-RRB specification (section Port
budgets) and set in ``constraints/rrb_func.sdc``. Every data input is
registered just inside the block's edge and every output comes from a
register. CK_CORE and RING_CLK ports count from the edge at the block's mean
register arrival, and the PHY ports from RDCLK at its pin. Slacks are the worst
of each group in sign-off's timing tables of the record run, setup then hold,
at SS, TT and FF (``scripts/signoff_figures.py``).

=============  ===  =========  ===============  =====================  ===================
Interface      Dir  Max / min  Against          Setup SS / TT / FF     Hold SS / TT / FF
=============  ===  =========  ===============  =====================  ===================
host           in   267 / 0    CK_CORE mean     0.5 / 89.8 / 139.8     95.4 / 59.0 / 35.2
host           out  267 / 0    CK_CORE mean     111.0 / 196.3 / 243.5  210.6 / 147.4 / 109.9
scheduler      in   333 / 0    CK_CORE mean     2.5 / 85.5 / 132.4     102.1 / 61.3 / 35.1
scheduler      out  333 / 0    CK_CORE mean     55.7 / 131.5 / 165.5   111.0 / 77.5 / 57.3
ring           in   4000 / 0   RING_CLK mean    5327 / 5456 / 5526     75.1 / 54.6 / 40.3
ring           out  4000 / 0   RING_CLK mean    5384 / 5493 / 5553     191.2 / 124.6 / 87.5
PHY A          in   560 / 60   RDCLK_A at pin   143.9 / 120.7 / 109.2  465.5 / 519.9 / 549.6
PHY B          in   560 / 60   RDCLK_B at pin   140.1 / 117.9 / 107.5  470.1 / 522.8 / 550.7
=============  ===  =========  ===============  =====================  ===================

The scheduler's read inputs now end at edge registers (above), and the worst
scheduler input at SS is ``sch_cmd_ready``, which drives the command port's
register enables; the host input is ``host_ready`` in the same way. At SS
``host_ready`` has 0.5 ps and ``sch_cmd_ready`` 2.5 ps, so their 267 and 333 ps
budgets are hard limits for the chip. No path in sign-off's timing tables has
negative slack, in either mode at any corner.

What the chip must deliver, in ps after the edge at the block's clock pin, is
the budget moved by M. An input must arrive no earlier than M and no later
than M plus its budget. An output changes no earlier than M and is stable at
the latest M + 646 - D for a budget D (M + 9,700 - D on the ring), and the
chip then has D ps to its own register, counted to the next edge at M. The
table takes M from sign-off's timing tables of the record run: 326, 262 and
228 ps for CK_CORE and 165, 124 and 103 ps for RING_CLK at SS, TT and FF.

==============  ==========  ==========  ==========
Window at pin   SS          TT          FF
==============  ==========  ==========  ==========
host in         326 - 593   262 - 529   228 - 495
scheduler in    326 - 659   262 - 595   228 - 561
host out        by 705      by 641      by 607
scheduler out   by 639      by 575      by 541
ring in         165 - 4165  124 - 4124  103 - 4103
ring out        by 5865     by 5824     by 5803
PHY in          560 - 1310  560 - 1310  560 - 1310
==============  ==========  ==========  ==========

Every scheduler read input (``sch_*_rd_valid``, ``_kind``, ``_tag``,
``_addr``) goes straight into a register at the block's edge, and
``sch_cmd_ready`` and ``host_ready`` are the only inputs that drive logic
(register enables). The read readies are registers that count a push for each
ready that was high, whether the scheduler used it or not, so a ready can fall
one entry early for the command queue and the staging slots, and up to two
units early for the tracker budget that both subchannels share. A scheduler
that pushes at every high ready sees no difference. Full rate on both
subchannels holds up to the latency from push to first beat derived in the
specification (section Sizes and margins).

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

The IR figures below are from the record run on build b5
(``build/signoff/rrb/ir``). The IR check fed each net at all of its M9 pin
shapes (90 per net, three per strap) at the ideal supply along each strap's
full length. It ran at TT
(0.7 V) with the power of the functional workload (``[power]`` in
``signoff/rrb.toml``, mode ``func``, workload ``test=workload``), 305.6 mW per
instance in the record run, of which 258.4 mW is the macros (150.4 mW of
their Liberty power in sign-off's per-instance table and the 3 mW per macro
of the specification) and 47.2 mW the cells (``runs/cell-report-tenth-b5.txt``).
That power is an estimate, because the macros' share comes from their
Liberty view and the specification's figure.

====  =====================  ==============================================
Net   Static drop at TT      Worst point
====  =====================  ==============================================
VDD   9.75 mV (1.39% of      the M1 rail at logic cell ``_127021_``
      0.7 V)                 (OAI21x1) at (134.19, 63.99)
VSS   10.50 mV (1.50% of     the M1 rail at CK_CORE tree buffer
      0.7 V)                 ``clkbuf_3_3__f_ck_core_trunk_2_out`` at
                             (250.13, 61.02)
====  =====================  ==============================================

The Maoming-RRB specification (section Power plan) sets the limit at 3% per
rail at the slow corner's 0.63 V, so each rail may drop 18.9 mV from the
block's M9 pins to its cells. That is the block's own share, and the chip's
grid above the M9 pins has a share of its own. The block's static drop of
10.50 mV on the worse rail (VSS) is 1.67% of 0.63 V and well inside its share.
If the chip holds one 3% budget from its bumps to the cells instead, the block
takes 10.50 of the 18.9 mV and leaves 8.4 mV (1.33%) to the bumps and the
chip's grid down to the M9 straps. Because the IR run held every strap at the
supply along its whole length, that share has to cover the straps too. The
drop at SS has not been run. Four instances draw about 1.22 W, 0.44 A per
instance at 0.7 V.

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
``build/rrb/scan_chains.txt`` of build b5, written by its scan
stitch and kept by the scan order stage, which regroups each chain by clock
subtree after the trees; the spare flops are in the chains of their bands.

========  ========  =======================  ======
Chains    Domain    Flops a chain            Flops
========  ========  =======================  ======
0 - 22    CK_CORE   1,016 or 1,017           23,373
23 - 26   RDCLK_A   842 or 844 (82 or 83     3,372
                    falling-edge first)
27 - 30   RDCLK_B   842 or 844 (the same)    3,372
31        RING_CLK  151                      151
========  ========  =======================  ======

The longest chain takes 1,017 shift cycles (30,268 flops in all; ``make
scan_flush`` passes all 32 chains on build b5). In shift, ``scan_mode`` and
``scan_en`` are both 1 and the four functional clocks are stopped low.
``scan_mode`` switches the four clock muxes to ``scan_clk`` and forces the
reset synchronisers inactive, and ``scan_en`` makes every scan flop take its
scan input and opens every clock gate. ``scan_mode`` changes only with the
functional clocks stopped. SCAN_CLK is timed at a 10 ns period, and in shift
every port has 2,000 ps in and out against the SCAN_CLK mean arrival
(``constraints/rrb_shift.sdc``). That mean is 538.8 ps at SS, 419.6 ps at TT
and 355.7 ps at FF from ``scan_clk`` in sign-off's timing tables of the record
run.

Spare cells
-----------

For metal-only changes the block carries 74 groups of spare cells, one at
each register band of 100 registers or more (``flow/spare_cells.txt``,
written by ``make spare_plan`` from release 1.1's placement): 55 in CK_CORE
bands, 9 in each RDCLK subchannel's capture bands and one beside the ring
node. Each group holds 16 cells of RVT, fixed before placement within a
window of 27 x 13.5 um around its point:

=======================  ======  ==========================================
Cell                     Count   Connection
=======================  ======  ==========================================
TIELOx1                  1       drives the group's net ``spare_gNN_low``
INVx2, BUFx2             2 + 2   inputs on the tie net, outputs open
NAND2x1, NOR2x1          2 + 2   the same
AOI22x1, OAI22x1,        1 each  the same
AOI21x1, OAI21x1
ICGx1                    1       the same, clock pin included
SDFHx1                   2       clock from the band's domain, D and SI on
                                 the tie net, SE on ``scan_en``; in the
                                 band's scan chain
=======================  ======  ==========================================

In all there are 1,184 cells (160.76 um2) named ``spare_gNN_KIND_I``. The
148 spare flops count in the clock trees and the chains (30,268 scan flops).
A change reconnects a spare's inputs from the tie net to the signals it needs
and takes its output to the loads; the tie net then keeps the unused inputs
low. Before such a change is taped out, its routes must be checked against
rule V0.M1.AUX.3, which the router cannot see: the block's routed DRC ECO
(``flow/eco_drc.tcl``) treats every cell V0 on a horizontal M1 stub, and most
of those it met were the A2 pins of spare OAI21x1 cells on their tie nets.

Hand-off
--------

The views come from build b5, written by ``make views`` after ``make gds``
and ``make lane_report``, into ``build/views``. Both own checks of the views
passed on them (``runs/views-check-tenth.txt``): the Liberty abstracts against
the block's own timing on its SPEF (6 runs, every port and clock within
1.71 ps) and the LEF against the final DEF (outline and 2,188 pin shapes). No
instance has a cell arc from one output to another (``make check_cell_arcs``
on build b5), so the abstracts are written as the writer gives them; release
1.1's correction of ``host_ready`` is gone with FAx1.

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

This layout passed a whole sign-off run (``runs/signoff-tenth.txt``). It has
had no run with the release bars, and is not a release (see the README).

What the chip should know:

* Hold at FF is +5.11 ps in both modes, which leaves the 5 ps that the
  specification keeps for the chip's own reading of the block's paths.
* The CK_CORE tree misses the specification's insertion (384.6 ps at SS in
  the late arrivals, limit 380) and skew (64.7 ps spread at SS, limit 60).
  The port budgets count from the mean, and the port registers' offsets from
  it are what sign-off checks (see Clocks).
* No instance has a cell arc from one output to another, so sign-off's timer,
  the flow's and the abstracts time the same paths.
* The TT clock figures come from sign-off's timing tables (midway between
  the early and the late arrival), the SS and FF insertion and spread of
  ``make clock_report`` from the late arrivals.
* The static drop was run at TT only, with ideal supply along every M9 strap.
  Current density was not judged.
* Scan capture (``scan_mode`` 1, ``scan_en`` 0) has no constraint file, and
  only the ``func`` and ``shift`` modes are timed.
