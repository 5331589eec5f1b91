Fourth routed pass: macro clock buffers, kept clock gates and the routed ECO
==========================================================================

This pass changed only the flow after the third one (``runs/routed-third.rst``),
from the clock tree stage on. It was built in ``build/rrb`` by ``make gds``
from commit "Flow: macro clock buffers, clock gates kept, long CK_CORE nets on
M6-M7, routed ECO in both modes" (23 minutes, 16 of them detailed routing).
Its routed checks ran as ``signoff run signoff/rrb.toml -D layout=build/fourth
--only slack,electrical,macros,grid,routing --out build/signoff/fourth-q``
(the build was then moved to ``build/rrb``), and the clock and lane figures
come from ``make clock_report`` and ``make lane_report``
(``runs/clock-report-fourth.txt``, ``runs/lane-report-fourth.txt``).

=====================================  ==================  ==================
Figure                                 third pass          this pass
=====================================  ==================  ==================
CK_CORE insertion / spread at SS       462 / 96 ps         406 / 44.5 ps
CK_CORE insertion / spread at FF       308 / 57 ps         280 / 36.7 ps
func setup, SS / TT / FF               +2.2 / +89 / +105   +4.3 / +97 / +105
func hold, SS / TT / FF                +22 / +11 / +3.1    +21 / +11.6 / +3.5
shift hold, SS / TT / FF               +7.1 / -5.8 / -14.1 +21 / +10.2 / +0.9
slew misses at SS                      1 pin (364 ps)      none
router DRC                             0                   0
cells after layout                     116,203             108,183
SLVT share                             2.5%                6.2%
=====================================  ==================  ==================

Diagnosis
---------

The third pass's latest CK_CORE registers (460 ps at SS) sat below leaf nets
that also carried a staging macro's clock pin. Each macro had been hung on the
input net of its nearest register leaf; its 25 fF pin at the end of a long
wire slowed that net, and every register behind it, by up to 80 ps (440 ps
against 360 ps in the estimate after the tree). The stages were read with
``report_arrival`` along the clock path, by a scratch script that is not in
the repository.

A second cause was 138 clock gates that the repair after the tree resized from
SLVT to LVT for their enable paths: one such gate took 43 ps on a path where
the SLVT gates took 21 to 27 ps.

The routing added 15 to 20 ps on the trunk and the tree's upper levels, whose
wires ran on M4 and M5 with detours (210 um of wire for a 156 um span).

Changes
-------

* Each macro's clock pin gets an SLVT ``BUFx12f`` of its own in the channel
  beside the pin, fed from the input net of the nearest register leaf, so that
  it stands where a leaf buffer stands. The macros now arrive 362 to 388 ps at
  SS, within the registers' range.
* The clock gates are ``dont_touch`` once the tree is built.
* The CK_CORE tree nets that span over 60 um and feed only buffers (19 nets)
  route on M6 and M7.
* The ECO stage is now two routed stages. ``flow/eco_shift.tcl`` repairs
  shift-mode hold and ``flow/eco.tcl`` functional setup, hold, slew and load,
  each on extracted parasitics, routing the changed nets again and undoing a
  round that loses. The functional stage first swaps threshold voltages, as
  the third pass's ECO did, because the routed repair did nothing at -66 ps
  ("too far from its target for new wires to pay"); drivers of pins still
  over the slew limit then take the SLVT cell of their size. Buffers for three
  slew pins did not route in their crowded regions in a trial, and the swap
  mended them.

Tried and left out
------------------

Each ran from the same placement, judged by the own clock report after
routing or by the estimate after the tree, as stated.

=============================================  =================================
Trial                                          Result
=============================================  =================================
Trunk of BUFx24 instead of BUFx16f             trunk end 166 ps against 157 in
                                               the estimate: their input load
                                               slows the stage before
One trunk stage instead of two                 trunk end 163 ps, register mean
                                               335 ps against 330 (estimate)
Tree buffers BUFx8 and larger only             2,198 buffers, 16 levels, mean
                                               363 ps (estimate)
Clock gates copied by the tree builder         2,412 gates, registers 348 to
                                               367 ps: unchanged (estimate)
Nets behind the clock gates on M6-M7 too       insertion 408 ps, spread 46 ps
(146 nets)                                     after routing: no gain
Routed tree repair (evens out the tree)        its own skew figure 62 -> 56
                                               ps, but setup
                                               -8.8 ps and hold -1.9 ps; undone
Extraction rules in the tree's estimates       the same tree; register mean
                                               321 ps against 331
=============================================  =================================

Left open
---------

* CK_CORE insertion: 406 ps at SS against 380 (own key ``ck_core_insertion``).
  The latest registers are eleven stages from the port: the clock mux
  (50 ps), the tree builder's root buffer, two trunk buffers (158 ps at the
  die's centre), three tree levels, a clock gate and one or two levels below
  it. The tail comes from the few large gated groups (21 gates with two or
  three levels below them, 4,680 registers), whose nets below the gate route
  at up to three times their span. The plan's H-tree with a capped depth below
  each tap, or splitting those gates in the RTL, are the next candidates.
* The third pass's one DRC marker (V0.M1.AUX.3 at 183.43, 124.61, inside the
  cell ``remap20539``, an ``OR2x2``) is not in this layout: the whole run
  below found no judged marker in its 106 sampled windows. Its cause was not
  found; the rule, V0 as wide as the M1 across it, concerns the cells' own
  V0, and a router patch on a cell's M1 beside one is a guess that was not
  checked.

Whole run
---------

``signoff run signoff/rrb.toml --record -j 4 --out build/signoff/whole2``
took 124 minutes (``runs/signoff-fourth.txt``, figures in
``runs/signoff.csv``). It ended in ``SIGNOFF FAIL`` with 27 checks passed and
one failed: drc, on the pending row of the third pass's marker, under which
nothing failed. With that row removed, ``signoff run signoff/rrb.toml --only
drc --out build/signoff/drc-check`` passed 3 of 3 items (17 minutes). The
clock checks passed with the CK_CORE port registers within 11.3 ps of the
mean at SS, 9.3 ps at TT and 10.3 ps at FF (limit 33 ps); the first whole run
had found 77 ps on the third pass, from the macro-loaded leaf nets.
