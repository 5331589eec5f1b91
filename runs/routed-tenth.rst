Tenth routed pass: RTL repairs and their layout
===============================================

The RTL was changed once for five faults at the ports and the host drain rate
(commit 40e7f3e), and the block was laid out anew with the flow unchanged.
Two builds ran from snapshots of the sources (``make BUILD=FOLDER gds``) at
eight threads for the router and four for the other stages. Cell figures come
from ``scripts/cell_report.py`` against release 1.2's layout; CK_CORE is
insertion and spread at SS from ``scripts/clock_report.tcl`` (limits 380 and
60 ps).

Tests before and after the repair
---------------------------------

Two extra testbenches hold one run for each fault (sign-off runs them as
extra benches; the locked testbench is unchanged). Each was run with the
simulator on the RTL before the repair (commit 004b193) and after it, at the
default eight decoder slices and, by hand on a copy of the RTL, at four.

=====================  ================================  ==========================
Run                    Before                            After
=====================  ================================  ==========================
``held_after_abort``   7 of 18 trials fail (T1 0x31      18 of 18 pass (T1 0x22)
                       instead of 0x22); 7 of 18 at 4
``abort_start``        2 of 21 fail at 8 slices (one     21 of 21 pass
                       RDCLK phase), 21 of 21 at 4
``cancelled_reissue``  4 of 4 fail (H2's reissue sent,   4 of 4 pass (H2, H3 end
                       H2, H3 end ~215 cycles after      28 to 53 cycles after
                       the abort)                        the abort)
``release_walk``       reissue after 53, 64, 95, 144     50, 52, 59, 72 cycles;
                       cycles for k = 1, 4, 12, 24;      interval 3.748
                       interval 4.119 cycles
``cmd_order``          done, reissue, reissue, scrub     rule kept in all cases
                       write, reissue; S1, S2, done
``host_drain``         134 lines in 200 cycles           200 lines in 200 cycles
``deep_tracker``       (written after the repair for     passes; each of mutants
                       three surviving mutants)          21, 28 and 108 fails it
=====================  ================================  ==========================

The first sign-off mutation run on the new RTL (``--only coverage,mutants``)
passed with survivors 9, 12, 21, 28 and 94 in the first draw and 94 and 108
in the control draw. Survivors 21 (the release pick's prefix bit 5 held at
1), 28 (tracker entry 18 never swept) and 108 (entry 23's predecessor select
with bit 4 inverted) are in the new logic and reach tracker entries that no
run used; ``deep_tracker`` fills the tracker to entry 23 on A and from entry
31 down on B, and a copy of the RTL with each mutation made by hand fails it.
Survivors 9, 12 and 94 are those of release 1.2 under new numbers.

By the locked testbench alone the first draw catches 25 of 30 (mutant 23, the
release of a picked entry that should become a head, is caught only by
``release_walk``). Sign-off counts extra benches except at a release, where
the bar is 26 of 30, so a run with the release bars would fail ``mutants``
on this RTL with the locked testbench as it is.

Layout
------

=======  ===================================  ==========  =========  ===========  ==================
Build    RTL                                  GR setup    Overflow   Routed DRC   Sign-off setup /
                                                                                  hold
=======  ===================================  ==========  =========  ===========  ==================
t6       host queue of six lines, credit      -157.7 ps   0          0            +8.4 ps / +3.8 ps
         from the occupancy alone                                                 (FF, shift)
b5       five lines, a take of the last       -115.8 ps   0          0            +0.5 ps / +5.1 ps
         cycle counted (commit 40e7f3e)                                           (FF, both modes)
=======  ===================================  ==========  =========  ===========  ==================

GR setup is the worst CK_CORE setup after the repair on the global routes,
which reads about 110 ps worse than the routed figure, as in the ninth pass;
both global routes left an incremental overflow (24,938 and 21,053) that the
fresh route after repair cleared. In t6 the host port's two extra queue lines
crowded the north band (up to 144% demand near (135.7, 65.0) um), the
staging read registers and the macro write data missed by up to 158 ps at the
global route, and sign-off's hold at FF in shift mode came to +3.8 ps on
``sch_cmd_ready`` into the ``sch_cmd_data`` gate enables, under the 5 ps
target. b5 is the layout of commit 40e7f3e. Its worst setup at SS is
``host_ready`` into the host output register's gate enable (+0.5 ps at
sign-off, -0.01 ps in the flow's final timing and +1.86 ps after the
functional ECO, which aims at +10 ps); its worst hold at FF is
``u_staging_a.bank_addr[3]`` into a macro address pin (+5.11 ps).

Figures of b5
-------------

* Synthesized netlist 88,416 cells with the macros (release 1.2: 84,004),
  above the planned 85,000: the fifth host queue line (532 registers and its
  select) and the release pick of each subchannel. Final netlist 112,187
  cells: 22,587 added by the layout (limit 18,000, missed; release 1.2
  20,824), 6,093 of them hold cells (limit 6,790)
  (``runs/cell-report-tenth-b5.txt``).
* Starting utilisation 63.41% after the scan swap on the fixed outline
  (release 1.2's netlist: 62.13%), outside the requirements' 62% by more than
  the point that ``make check_floorplan`` allows; listed in
  ``signoff/pending``.
* CK_CORE at SS 384.6 / 64.7 ps (``make clock_report``, late arrivals;
  release 1.2: 398.1 / 101.7 ps), FF 276.5 / 56.7 ps; sign-off's table gives
  358.6 ps latest and 64.0 ps spread at SS, mean 326.4 ps
  (``runs/clock-report-tenth.txt``). The flow is unchanged; the new
  placement gave the tree builder smaller gated groups to balance.
* RDCLK: every lane ok, capture arrivals within 3.3 ps (A) and 6.3 ps (B)
  across the lanes at SS (``runs/lane-report-tenth.txt``).
* SLVT 2.77% of the cells; scan flush 32 chains, 30,268 flops; four-state
  check and equivalence of the final netlist pass.
* Views: six timing runs and the LEF, 0 failures
  (``runs/views-check-tenth.txt``).
* Power at TT on the workload: cells 197.6 mW in the power table (release
  1.2: 195.4 mW).

Whole sign-off run
------------------

``signoff run signoff/rrb.toml --record -j 8`` in the working checkout
with ``build/`` on b5 (6,136 s, ``runs/signoff-tenth.txt``) gave SIGNOFF
PASS: 28 groups passed, and frozen, antenna, rebuilt, levels, faults and
record had nothing to judge (the record was written, ``runs/signoff.csv``).

* slack 36 of 36: setup +0.51 ps at SS (``host_ready`` into
  ``u_host_port.g_head[0]``'s gate enable), +85.5 ps TT, +107.5 ps FF; hold
  +5.11 ps at FF in both modes.
* clocks 19 of 19: CK_CORE port registers at most 28.0 ps from the mean at
  SS (limit 33.3 ps, 0 of 1,366 over; release 1.2's layout failed here with
  34.5 ps), 25.5 ps TT, 24.4 ps FF.
* drc 3 of 3, routing 6 of 6 (0 router violations), electrical 13 of 13,
  ir 2 of 2 (VSS 10.50 mV, 1.50%), power 6 of 6 (305.6 mW at TT on the
  workload, 303.4 mW on release 1.2's layout), mutants 2 of 2 (survivors 9
  and 12 of the first draw and 94 of the control draw, those of release
  1.2).
* The own checks of ``make signoff`` on b5: outline 0 failures, cell arcs 0
  of 2, clock report CK_CORE MISS at SS (above), lane report 0 failures,
  SLVT 2.77%, scan flush 32 chains, four-state check, equivalence, cell
  report and its failing case; the floorplan check holds everything except
  the listed utilisation.

No run with the release bars was made. Sign-off binds the mutants to the
locked testbench alone at a release, and on this RTL that testbench catches
25 of 30 in the first draw (the bar is 26), so such a run would fail
``mutants``; the starting utilisation is also open.

Review of the repairs
---------------------

A review of the new RTL, by hand and with a randomized testbench outside the
repository (about 700 runs), found no RTL fault and four statements of the
documents that differed from the RTL, now corrected (design review rows L1 to
L4). It also found that reissues now leave ``sch_cmd`` at most one every four
cycles, since the tracker's reissue register empties at the registered take;
by its reading of the earlier RTL (not simulated) the spacing was three. The
requirements set no reissue rate, and the tracker could drop its register at
the load instead; that change was not made in this layout.
