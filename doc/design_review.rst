Maoming-RRB design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was shown with a failing case, and the plan was
changed as stated. A second review then covered the data flow after the first
fixes (rows 1 to 5 of the second table). The changes that go beyond the plan
were reviewed in turn, each with the case it fixes. The last table holds the
faults that the specification and the protocol models found afterwards.

Bench runs are named by their plusarg (``+test=chains``). Layout checks are
named by the pass and report that show them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The host port's ready is registered. The head still shows tag 2 in the
       cycle after the host took it, so a host that keeps ready high takes tag 2
       twice. Advancing on the registered ready instead loses the line when the
       host drops ready. A duplicated reissue on ``sch_cmd`` overwrites a slot
       that already belongs to another tag.
     - high
     - The host head and the ``sch_cmd`` register advance on valid and ready at
       the same edge, and the ready input drives their enables directly.
     - ``+test=random_ready``, placed timing of ``host_ready`` and
       ``sch_cmd_ready`` in the first full pass
   * - R2
     - An RDCLK reset alone sets an idle FIFO's write pointer from 5 to 0. The
       core sees three entries and delivers three old bursts as clean lines
       under live tags. A core reset alone replays five.
     - high
     - Either side's reset resets both sides of every lane FIFO through
       synchronised reset states, and the core side leaves reset only after
       the write pointers have been cleared.
     - ``+test=resets``, each reset alone at its minimum length, from a random
       start state and in each cycle of a crossing
   * - R3
     - Nothing marks a burst's start. A reset released between two beats pairs
       beat 1 of one line with beat 0 of the next, and the half lines decode as
       clean. A burst lost in a reset makes every later line carry the previous
       read's tag.
     - high
     - One framing counter per subchannel, re-armed only on an idle cycle. A
       framing error poisons the line. Queued commands are answered at an RDCLK
       reset, and the read readies stay low for a guard longer than the read
       latency.
     - ``+test=framing``, ``+test=resets``
   * - R4
     - With the host stalled, A fills its slots and the scheduler's credits reach
       zero. A core reset frees the slots without credit pulses, so A never
       issues again. Reads still in DRAM return after the reset and pair with new
       commands.
     - high
     - Credits are removed. Each accepted demand read reserves a staging slot and
       the read ready needs a free one. The guard also follows a core reset, and a
       burst with no command is dropped and counted.
     - ``+test=stall_reset``, then the full-rate part of the same run
   * - R5
     - A scrub read of X, then a host write to X, then the scrub write puts back
       the old data. A reissue of a read that was ordered before a write to X
       returns the newer data.
     - medium
     - Every scrub read gets exactly one scrub write or scrub done, and the
       scheduler holds host writes to the line until then. Every demand read is
       reported done when final, and a write waits for every earlier read of its
       line.
     - message model, ``+test=errors`` with the bench scheduler's checks of
       completions and done reports
   * - R6
     - Head E of X waits for its reissue R'. R' completes E with an empty chain in
       cycle 3. A demand read D of X two or three cycles behind R' compares
       against a still-live E, links behind it after E has left, and is never
       answered. Every later return of X chains behind D.
     - high
     - The tracker compares and acts in one cycle (change C3), and a return links
       only behind an entry that is still live after this cycle's release.
     - pipeline model, ``+test=chains`` with D two and three cycles behind R' at
       8 and 4 slices
   * - R7
     - The head's line is written to slot S in cycle 4, while the held line in
       slot T is released in cycle 3 and can be read in cycle 4, so tag 9 reaches
       the host before tag 2.
     - medium
     - The completing return pushes the head's slot. Held returns are released
       one per cycle from the next cycle on, and a release is pushed at the same
       edge as, and ahead of, the current return.
     - pipeline model, ``+test=chains`` same-line order check
   * - R8
     - The compare ignores the subchannel. B's clean line at address X waits
       behind A's uncorrectable line at X for two reissues. Two uncorrectable
       lines at X in one cycle each see the other's allocation and neither is
       reissued.
     - medium
     - Entries hold the subchannel, and the key is 35 bits.
     - ``+test=chains``, the same address on both subchannels with one of them
       uncorrectable
   * - R9
     - A facing pair needs 274 register bits in an 8 um channel, and every macro
       input misses its 50 ps hold by 1 to 10 ps at the fast corner, adding about
       146 hold buffers. The channel reaches 68 to 90% density.
     - high
     - 12 um channels, a halo of at most 0.5 um, and hold buffers budgeted in the
       channel.
     - first full pass, placed density around the macros and fast-corner hold
       after the clock tree. Run (second routed pass, ``scripts/macro_density.py``
       and extracted timing): the densest channel holds 60% cells when placed and
       88% after the tree and hold repair (85% in the third pass, where functional
       hold took about 9,800 buffers),
       and the worst macro input meets hold by 13 ps at FF. In the fourth routed
       pass, with each macro clocked by a buffer of its own, the densest channel
       holds 75% and all hold in ``func`` meets by 3.5 ps at FF
       (``runs/routed-fourth.rst``). From the fifth pass the routed ECO repairs
       hold to 8 ps, so that sign-off leaves at least 5 ps at FF for the chip
   * - R10
     - 29,000 scan flops alone take 10,570 um\ :sup:`2`, which leaves
       0.061 um\ :sup:`2` for each other cell. At a realistic 0.08 to 0.11
       um\ :sup:`2` the core at 62% needs 45,200 to 48,000 um\ :sup:`2`.
     - medium
     - The estimate is 15,500 um\ :sup:`2` of cells and a 318 x 145 um core,
       measured after the scan-flop swap. The first synthesis sets the outline.
     - floorplan check of the starting utilisation
   * - R11
     - A 450 um path through ten stages takes about 482 ps in RVT at the slow
       corner, 368 ps in LVT and 305 ps in SLVT. Each level below a tap adds 37
       to 48 ps.
     - medium
     - SLVT trunk, tree buffers and clock gates, a capped depth below each tap,
       and a stage budget for the insertion.
     - first full pass, CK_CORE clock report at the slow corner. Run (second
       routed pass, ``make clock_report``): 451 ps of insertion and 77 ps of
       spread at SS, over the 380 ps limit. The tree below the trunk has six
       levels instead of four, and routing adds about 90 ps. Fourth routed pass
       (``runs/routed-fourth.rst``): 406 ps and 44.5 ps at SS, after the macros
       got clock buffers of their own and the clock gates kept their SLVT cells.
       The spread meets its limit; the insertion is open. Fifth routed pass
       (``runs/routed-fifth.rst``): 376.6 ps and 55.3 ps at SS, with the pin
       buffer ahead of the clock mux removed, the trunk ending at the register
       centroid, the eight gates of over 128 registers one level higher and
       every CK_CORE gate in SLVT. The planned H-tree to 16 taps gave 536 ps,
       because the tree builder below listed taps neither sizes the gates nor
       balances the branches, and gates split in the RTL did not route

The capture point was also corrected. The falling edge of RDCLK sits near the
middle of the data eye only with the tree's insertion (about 300 ps) added.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - R0 to R4 are queued on A. R0 to R3 come back to back, then an idle cycle,
       then R4. One lane valid is wrong in R0's first beat, so R0 is poisoned and
       R1 to R3 make no lines. R4 then pairs with R1's command, and the host gets
       R4's data under R1's tag with good status. Every later read is three
       commands off.
     - high
     - A burst marked with a framing error pairs with its command, and then the
       subchannel is aborted (change C5). R1 to R3 are answered with poison and
       the abort bit, and R4 is dropped.
     - ``+test=framing``, back-to-back bursts with a framing error
   * - 2
     - Device 3 fails and its valid stays low while nine are high. Every burst is
       a framing error and is poisoned, although the decoder could correct lane
       3. A valid stuck high never lets the framing re-arm.
     - high
     - Beats and idle cycles are taken from a majority of the ten valids, and
       all lanes are written together (change C4).
     - ``+test=framing`` with one valid stuck low and one stuck high,
       ``+test=errors``
   * - 3
     - 33 reads of hot line X are issued on A. The first fails and takes an
       entry, and the next 31 are held behind it. The 33rd is clean, finds no
       entry, and is delivered at once with poison, ahead of 32 earlier reads of
       X.
     - high
     - The read ready holds a tracker budget, so no return finds the tracker
       full (change C2). Retries have their own ready and need no entry
       (change C1).
     - ``+test=chains``, 33 reads of one line behind an uncorrectable one
   * - 4
     - Demand read D of X is in flight and the scheduler's write queue is full of
       writes to X. A scrub write of Y waits in the ``sch_cmd`` register with
       ``sch_cmd_ready`` low. D fails and its reissue waits behind the scrub
       write, so D never finishes and the channel hangs.
     - high
     - The interface requires that ``sch_cmd_ready`` never waits for a read to
       complete, and that the scheduler reserves a write-buffer entry for the
       scrub write before it issues each scrub read.
     - message model deadlock check, ``+test=random_ready`` with a bench
       scheduler whose write buffer fills
   * - 5
     - A scrub read of Y is queued on A and the scheduler holds host writes to Y.
       An RDCLK reset answers every queued command on the host port, so the host
       gets a scrub it never asked for, and no scrub write or done is sent.
       Host writes to Y are held forever.
     - high
     - At an abort a queued scrub read is ended with a scrub done and never
       reaches the host (change C6).
     - ``+test=resets`` with a scrub queued, message model

Changes beyond the plan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 45 20 30

   * - Row
     - Change
     - Fixes
     - Covered by
   * - C1
     - A separate retry ready, ``sch_a_rt_ready`` (and ``_b_``), high while the
       command queue has room. A retry reuses its head's slot and entry.
     - second review 3, and a reissue that could otherwise wait behind
       throttled demand reads
     - ``+test=chains``, pipeline model
   * - C2
     - A tracker budget in the read ready. Entries in use plus the demand reads
       of both subchannels not yet acted on must leave room for two pushes.
     - second review 3
     - ``+test=chains``, ``+test=workload``
   * - C3
     - The tracker compares and acts in one cycle (cycle 3), and the plan's
       bypass is removed. A return one cycle behind sees the tracker as the
       previous return left it.
     - R6
     - pipeline model, ``+test=chains``
   * - C4
     - Majority framing. Nine or ten valids make a beat, at most one makes an
       idle cycle, and any other count is a framing error.
     - second review 2
     - ``+test=framing``
   * - C5
     - A subchannel abort after a burst marked with a framing error, with the
       same sweep and guard as an RDCLK reset.
     - second review 1
     - ``+test=framing``
   * - C6
     - A scrub read answered at an abort gets a scrub done and no host
       response.
     - second review 5
     - ``+test=resets``, message model

Specification and protocol models
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Demand T2 of Y fails and T1 of Y is held behind it. T2's retry is clean,
       and the walk frees T1 in the cycle in which demand T0 of Y acts. T0 links
       behind T1, which has just left, so T0 is never answered.
     - high
     - A return links only behind an entry that stays live after the walk of
       the same cycle.
     - pipeline model, ``+test=chains`` with T0 timed to act as T1 leaves
   * - M2
     - T0's reissue waits in the ``sch_cmd`` register during an abort. T0's
       aborted line is taken, T0 is reported done and reused for a read of Y,
       and the scheduler then takes the old reissue as one for the new read.
     - high
     - The abort ends such a head only after the reissue has been taken. The
       scheduler drops a retry that it has not pushed once its tag is done.
     - message model, ``+test=resets`` with ``sch_cmd_ready`` held low
   * - S1
     - Head H of X waits for its reissue and demand D of X is queued when A is
       aborted. Answering D straight from the queue delivers it before H, which
       is ended only after the queue is empty.
     - medium
     - The sweep feeds each queued command through the tracker, so D is held
       behind H and follows it.
     - ``+test=resets`` with a head waiting and a later read of its line
       queued, message model
   * - S2
     - The tracker budget is checked per subchannel. With 31 demand reads
       queued on each subchannel, two hot lines can need 62 entries of 32.
       Both readies also see room for one more read and push at the same edge.
     - high
     - The budget counts the demand reads of both subchannels, and each read
       ready needs room for two.
     - ``+test=chains`` with a failing hot line on each subchannel

Release 1.2
-----------

Rows of the review of the release 1.2 job, with the run that covers each
(``runs/routed-eighth.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The floorplan stage set the core from the synthesized area, so without
       FAx1 (about 310 um\ :sup:`2` more) the die would grow to about
       50,530 um\ :sup:`2` and every pin and macro row would move under chip
       integration.
     - high
     - The die (329.076 x 152.010 um) and core are fixed values; the stage
       reports the starting utilisation (62.13% without FAx1).
     - ``make check_outline`` (``make check_outline_bad`` fails on a pin moved
       by a track); ``check_floorplan`` checks the fixed outline. Run: outline
       check 0 failures on trial build f1 and on release 1.2's layout (trial
       n8, 2,188 pins).
   * - J2
     - Spare scan flops with tied inputs in no chain break full scan and the
       floorplan check; hung on a leaf after the tree they load it.
     - high
     - Spares are placed before global placement; every spare flop is in a
       chain of its own band's clock domain and the clock report counts it.
     - ``check_floorplan`` (every flop in a chain), ``make scan_flush`` (32
       chains, 29,767 flops, on f1), ``make clock_report`` with the spares in
       (22,908 CK_CORE sinks).
   * - J3
     - The instance target did not allow for the FAx1 fix.
     - medium
     - The target is on the cells that the layout adds (final less
       synthesized, spares apart), at most 18,000; the FAx1-free synthesized
       count (83,999 with the macros) is its own row.
     - ``scripts/cell_report.py`` on the layout: 18,994 on trial build k3 and
       20,824 on release 1.2's layout (trial n8, new netlist), a miss recorded
       with its attempts (``runs/routed-ninth.rst``).
   * - J4
     - Freeing the HB cells for every hold repair puts them on the scheduler
       input nets that carry the worst setup path.
     - medium
     - HB4xp67 is freed only in the repair of the nets into the staging
       macros, with every other net held and input-port nets left out.
     - setup at SS at sign-off: +23.5 ps on f1 (``--only slack``); -2.6 ps on
       k3 after shift hold from the inputs was checked again; +14.3 ps on
       release 1.2's layout (trial n8), whose scheduler inputs reach their
       edge registers with no logic (row K1); and the hold cells by end in the
       cell report (1,152 ending on staging macro inputs alone on k3).

Release 1.2 follow-up
---------------------

Rows of the review of the follow-up job (scheduler readies, flow against
sign-off, DRC by rule), with the run that covers each
(``runs/routed-ninth.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - With only the readies moved to registered state, a scheduler input
       still reaches ``u_cmd_queue_a.in_valid`` through the push qualifier,
       so its shift hold at FF (about 75 ps of delay) and its functional setup
       at SS (313 ps for the wire and three gate levels) still trade against
       each other.
     - high
     - Every scheduler read input goes straight into a register at the edge,
       with a copy of each ready beside it, and the push is qualified after
       those registers, in the same cycle as before.
     - No gate between any scheduler read input and its first register
       (placement of trial n1); sign-off ``--only slack`` on trial n8: 36 of
       36, setup +14.3 ps at SS, hold +5.96 ps at FF, no scheduler input
       among the worst paths.
   * - K2
     - Placement reads only the functional SDC with ideal clocks, so the
       change cannot be judged there.
     - medium
     - Only logic depth and the worst path are recorded at placement; the
       change is judged on routed trials through the shift ECO, with the
       port budgets' register picked per corner as sign-off picks it.
     - Trials n1 to n10 in the run record; sign-off ``--only slack`` on n8.
   * - K3
     - Sign-off's DRC checks 106 of 528 windows, so a rule that misses the
       functional-cell class still passes whenever those pins fall outside
       them.
     - medium
     - The rule selects pins by their V0 stub in the kit's cell views, the
       routed ECO checks every stub in the die, and the rule must select every
       pin marked on c8, f1, h1, j1, k1 and release 1.1.
     - ``make check_drc_rule`` (7 of 7 marked masters and pins; its failing
       case misses OAI21x1 A2); ``make check_v0_stubs`` on the final layout
       (0); sign-off ``--only drc`` 3 of 3 on trial n8, whose ECO treated 39
       stubs (34 spare OAI21x1 A2, 2 OR2x2 B, 2 XOR2x2 B, 1 AO21x1 A1).

RTL repairs
-----------

Rows of the review of the RTL repairs of commit 40e7f3e, worked by hand
through the new RTL and with a randomized testbench outside the repository
(about 700 runs at 8 and 4 decoder slices, with aborts, scrub writes and
long ``sch_cmd_ready`` stalls; none failed). It found no fault in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The specification said that the ready queue takes two pushes at one
       edge and that a marked entry is pushed in the cycle of its pick. A
       release shares the write and push port with the returns of its
       subchannel, so it waits for a cycle without a return, two cycles after
       its pick.
     - low
     - The specification (Retry tracker) states the port, the two registers
       and the stall.
     - ``+test=release_walk`` (line interval 3.748 cycles behind a head)
   * - L2
     - The specification said that no scrub command is loaded while any
       reissue flag is set, and that a reissue is taken whenever the
       ``sch_cmd`` register is free. Flags of an aborting subchannel hold
       nothing back, and with the registered take reissues leave at most one
       every four cycles.
     - low
     - The specification states both.
     - ``+test=cmd_order``
   * - L3
     - The interface said that a reissue waits "from the moment its head needs
       it", with no cycle.
     - low
     - The interface gives the cycle after the line has become a head or its
       retry has returned uncorrectable.
     - ``+test=cmd_order``
   * - L4
     - The specification described an entry by a tail flag and the index of
       the next entry, and said that a return never links behind an entry
       that leaves in the same cycle. The tracker keeps the predecessor's
       index, and such a return links and is marked a cycle after the free.
     - low
     - The specification (Retry tracker) describes the predecessor pointer
       and the late mark.
     - the review's randomized runs, which check same-line order per key
