Second routed pass and the first full sign-off
==============================================

This run took the RTL with the late-select readies through the whole flow,
with the setup repair at placement, the macro gaps, the fixed clock roots and
the new scan clock stage. It was built in ``build/second`` and then moved
to ``build/rrb``, from commit "Flow: timing ECO on the routed block by
threshold-voltage swaps", and ``signoff run signoff/rrb.toml --out
build/signoff/full1`` ran on it in about 25 minutes.

=============================  ==========================  ==========================
Figure                         routed-first                this run
=============================  ==========================  ==========================
placed WNS, ideal clocks       -147 ps                     -17.7 ps (an RDCLK capture
                                                           flop; CK_CORE +17 ps)
func setup, SS                 +86 ps                      +3.6 ps after the ECO
                                                           (-13.4 ps before it)
func hold, FF                  +2.9 ps                     met (sign-off)
shift hold                     -374 ps, 1,846 endpoints    -75 ps SS, 6 endpoints;
                                                           -57 ps FF, 277 endpoints
router markers                 28                          0
CK_CORE insertion / spread SS  468 / 117 ps                451 / 77 ps
static IR drop                 not run                     13.3% VDD, 13.7% VSS
=============================  ==========================  ==========================

What passed
-----------

Lock, design, bench, coverage, mutants, size, placement, structure, grid,
macros, equiv, rtl, gatesim, lvs (traced to the cells' pins, since ASAP7 has no
LVS deck), parasitics, corners, power and routing passed. Setup and hold in
``func`` met at SS, TT and FF. The own checks on the same layout: the scan
flush passes through all 32 chains (29,619 flops) and rejects the netlist with
chain 7 cut, the reset check finds no unknown output, the final netlist proves
equal to the RTL in 34 s, all 20 lanes pass the per-lane report, and SLVT is
3.4% of the cells.

Found and fixed on the way
--------------------------

* The tree builder had cloned the RDCLK and ring clock muxes into 30 copies,
  and the macro hook-up then put 34 macro clock pins on RDCLK trees, because it
  took the nearest leaf of any tree. The equivalence check failed on that
  netlist. The muxes are now kept as placed, the macros take only leaves of the
  CK_CORE tree, and the clock stage stops if a macro sees another clock.
* The scan clock had no buffers, because the functional constraints hold it at
  0, and its mean arrival differed by up to 140 ps between the four trees in
  shift mode. The new stage gives it SLVT repeater chains and balances the
  roots at the fast corner. Shift-mode hold went from -374 ps over 1,846
  endpoints to the figures above.
* The signoff configuration had no ``[[crossing]]`` entries, so 5,593
  crossings were unlisted. The entries now name the Gray pointers and the ring
  handshake as synchronisers, the four reset pins and the core reset into the
  fronts as resets, and the lane FIFO words and the ring node's held request as
  qualified data; ``--only crossings`` passes (11 of 11 items).

Misses and their causes
-----------------------

``ir``: 13.3% on VDD and 13.7% on VSS, worst over a macro in the middle band
and at a CK_CORE trunk buffer. The total is 0.30 W. The grid reached M5 from
M8 only through via stacks at M5 and M8 crossings, about a hundred per net,
because M6 and M8 run the same way. The average drop alone was 2%.

``drc``: 150 markers of M6.W.2 (M6 wider than 640 nm across its direction),
94 of V1.S.3 (V1 corner spacing) and one of V0.M1.AUX.3, in the 106 windows
that the deck drew. The M6 markers are the pads of those M5-to-M8 stacks,
0.12 x 1.6 um. The V1 markers lie under the M5 straps, where the grid dropped
from M5 to the M1 rails with no M2 rail, unlike the kit's own grid.

``electrical``: 18 pins over the 320 ps slew limit at SS, all test-enable pins
of clock gates. The functional and shift constraints both hold ``scan_en`` at
a constant, so repair never buffered its net after the clock tree moved the
gates.

``slack``: shift hold at the scan inputs and at crossings into CK_CORE. The
scan inputs are timed against the mean arrival of the finished trees, which
moved after the shift repair at the clock tree stage.

Fixes in the next run
---------------------

* Grid: M2 rails over the M1 rails with M1-M2 and M2-M5 vias, as the kit's own
  grid has them, and 0.544 um M7 straps at 10.8 um, so that M5, M6, M7, M8 and
  M9 form a mesh; M8 and M9 at 10.8 um.
* Repair at global route frees ``scan_en`` and ``scan_mode`` from their case
  analysis.
* A shift-mode hold repair on the global routes, with a 20 ps margin.

CK_CORE insertion and spread stay open: the tree below the trunk has six
levels, where the clock plan's H-tree has four, and routing adds about 90 ps.
