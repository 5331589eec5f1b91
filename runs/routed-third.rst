Third routed pass: the mesh through M7 and the shift repair on the global routes
================================================================================

This pass changed only the flow after the second one (runs/routed-second.rst):
the power grid, the repair of the test controls at global route, and a
shift-mode hold repair on the global routes. It was built in ``build/rrb`` from
commit "Flow: a power mesh from M5 to M9 through M7, M2 rails, test controls
repaired at global route, shift hold on the global routes", and a clean clone
built by ``.ci/run`` gave the same ``final.def`` byte for byte. The sign-off
ran as ``signoff run signoff/rrb.toml --only
lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,electrical,gatesim
--out build/signoff/full2`` (25 minutes); ``runs/signoff-third.txt`` holds its
lines.

=====================================  ==================  ==================
Figure                                 second pass         this pass
=====================================  ==================  ==================
static IR drop, VDD / VSS              13.3% / 13.7%       1.22% / 1.19%
DRC markers judged (106 windows)       245 in 3 rules      1 in 1 rule
slew misses at SS                      18 pins             1 pin
shift hold, SS / TT / FF               -75 / -63 / -57 ps  +7.1 / -5.8 / -14.1
shift hold endpoints missing at FF     277                 9
func setup, SS (after the ECO)         +3.6 ps             +2.2 ps
func hold, FF                          met                 +3.1 ps
cells after layout                     110,733             116,203
CK_CORE insertion / spread at SS       451 / 77 ps         462 / 96 ps
=====================================  ==================  ==================

The M7 straps and the denser M8 and M9 brought the drop to 8.5 mV. The M2
rails removed the V1 corner-spacing markers, and with no M5-to-M8 stacks left
the M6 width markers went too. The shift repair on the global routes added
6,955 buffers at a 5 ps margin; a first try at 20 ps added 18,558 and was
stopped. Setup after routing read -99.8 ps at SS and +3.0 ps after 422
threshold swaps in the ECO stage, which keep every footprint and wire.

Left open
---------

* Shift hold at input ports: nine endpoints at FF, worst -14.1 ps
  (``scan_in[15]`` into the first flop of its chain), one at TT. The ports are
  timed against the trees' mean arrival, which routing moves after the shift
  repair. The next run takes their minimum input delay 15 ps earlier in the
  shift repair session alone.
* One slew pin, ``remap19138/B2``, at 364 ps against 320 ps at SS, on a net
  that detailed routing made longer than its global route. The next run gives
  the repair at global route a slew margin of 15%.
* One DRC marker of V0.M1.AUX.3 at (183.43, 124.61); not yet analysed.
* CK_CORE insertion and spread (own clock report, ``runs/clock-report-third.txt``).

The two fixes above were tried together on a copy of this build from the
tree stage on. Detailed routing then ended after 564 s with 436 layout faults
(shorts and spacing, RCX-0577 at extraction), so neither is in the flow. They
should be tried one at a time.
* The constraint checks (clocks, sdc, constrained, exceptions) of the whole
  run: on this layout their audit takes over an hour a mode and corner, and it
  was not finished when this record was written. The early sign-off in CI
  checks constrained, exceptions and sdc on the placed layout.

Own checks on the same layout: all 20 lanes pass the per-lane report
(``runs/lane-report-third.txt``), SLVT is 2.5% of 116,203 cells, the densest
macro channel holds 85% cells, the final netlist proves equal to the RTL and
the scan flush passes through all 32 chains.
