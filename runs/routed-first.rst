First routed run
================

The first pass from placement through the clock trees, routing, fill and GDS,
on the netlist synthesized at 12:32 from the RTL of that hour (before the
exact read readies). Four threads; placement about 35 s, clock trees 73 s,
global route 26 s, detailed route 354 s, fill and GDS 23 s. Sign-off ran
``--only slack,electrical,clocks,placement,routing`` into
``build/signoff/f-timing``.

Results
-------

==============================  ===========================================
Item                            Figure
==============================  ===========================================
Setup, func                     +86 ps at SS, +269 ps at FF (sign-off)
Hold, func                      +21 ps at SS, +2.9 ps at FF (sign-off)
Hold, shift                     -374 ps at SS, 1,846 endpoints; scan_out
                                output hold -160 ps on 53 ports
CK_CORE insertion / spread      468 / 117 ps at SS, 307 / 70 ps at FF
RDCLK_A, RDCLK_B                269 / 75 ps and 285 / 90 ps at SS, over all
                                registers of the domain
Per-lane report                 all 20 lanes pass: insertion 190 to 208 ps,
                                spread within a lane 0.5 to 14.5 ps, across
                                lanes 14.5 ps (A) and 7.5 ps (B)
Global route                    no overflow after repair
Router DRC (sign-off)           26 M4 spacing and 2 M4 shorts
Electrical                      22 pins over the 320 ps slew limit at SS
SLVT share                      3.6% of cells
Utilisation                     67% after the tree, 68% after routing
==============================  ===========================================

Cause and fix
-------------

A hand-built H-tree of four levels to 16 taps gave a register mean of 415 ps
and 220 ps of spread at placement, because the tap trees were not balanced
against each other, nor gated branches against free ones. The tree builder
below a two-stage SLVT trunk gave a mean of 347 ps with nearly all registers
within 20 ps, so ``flow/cts.tcl`` now does that. After routing the insertion
grew to 468 ps at SS: congestion in the macro channels (up to 141% demand
in subchannel A's macro band) sends leaf clock wires round detours, and the
latest registers are in the error tracker and ``u_staging_b``. The next run
should give the clock nets a layer rule and relieve the macro channels.

The DRC markers sit where macros of one column touch at a row gap of zero,
so their M4 pins and obstructions meet. A small row gap should clear them.

Shift-mode hold is not repaired, because the flow repairs the functional mode
only. The worst path crosses from the RDCLK_B tree into the CK_CORE tree,
which both carry SCAN_CLK in shift with different insertion.

Not run
-------

DRC and LVS decks, IR drop, power, equivalence and gate-level simulation.
