Maoming-RRB specification
=========================

Maoming-RRB is the read retry buffer of one DDR5 channel. It captures the read
bursts of the channel's two subchannels (A and B), corrects each line with a
Reed-Solomon (10,8) decoder, reissues the reads that it cannot correct, stages
the lines in SRAM and returns them to the host. Four copies sit on the chip,
each against its own PHY. The block is built flat as one level, ``rrb``, in
ASAP7 at 1.5 GHz, with about 85,000 placed instances and 36 SRAM macros.

What the block shows at its ports and registers is fixed in the Maoming-RRB
interface, which is binding. This document explains how the block does it, and
derives the sizes, budgets and plans behind it. The figures marked as estimates
rest on the plan's cell counts and on the SRAM abstract. The first synthesis and
the first full layout pass replace them.

Data flow
---------

A burst comes in on the ten lanes of a subchannel over two RDCLK cycles. Each
lane captures its 32 bits on the falling edge of RDCLK, pairs two beats into a
64-bit burst and writes it into its own 4-entry asynchronous FIFO. When all ten
FIFOs of a subchannel hold a burst, the core pops them together into the
640-bit line register. That register is cycle 0 of the pipeline.

The decoder computes the two syndromes of each of the eight codewords, finds the
failing lane and corrects it. At the same time the subchannel's command queue
presents its oldest command, which gives the line its tag, address and kind.
In cycle 3 the retry tracker compares the line's key (subchannel and address)
with all 32 entries and acts on it in the same cycle: it delivers the line,
holds it behind an earlier return of the same line, or makes it the head of a
retry and asks for a reissue. The line is then written into a staging slot. A
line that is delivered goes into its subchannel's ready queue, and the host
port reads ready slots out in order into a 4-line output queue, whose head is
the host output register.

Scrub returns take the same path as far as staging, but their slots are read
back by the error tracker instead of the host. It re-encodes a corrected line
and sends it to the scheduler as a scrub write.

Units
-----

=====================  ===================================  ==============  ======================================
Module                 Instances                            Clock           Contents
=====================  ===================================  ==============  ======================================
``rrb_lane``           ``u_front_a.u_lane0`` .. ``9``, B    RDCLK, core     capture, beat pairing, 4-entry FIFO
``rrb_framer``         ``u_front_a.u_framer``, B            RDCLK           valid count, framing state
``rrb_line_decoder``   ``u_front_a.u_decoder``, B           CK_CORE         line register, slices, line status
``rrb_decoder_slice``  ``u_slice0`` ..                      CK_CORE         syndromes, log lookup, correction
``rrb_cmd_queue``      ``u_cmd_queue_a``, ``_b``            CK_CORE         32 commands, readies
``rrb_retry_tracker``  ``u_tracker``                        CK_CORE         32 entries, chains, reissues
``rrb_staging``        ``u_staging_a``, ``_b``              CK_CORE         18 macros, free bitmap, ready queue
``rrb_host_port``      ``u_host_port``                      CK_CORE         arbiter, output queue, done reports
``rrb_sched_port``     ``u_sched_port``                     CK_CORE         ``sch_cmd`` output register
``rrb_error_tracker``  ``u_error_tracker``                  CK_CORE         160 counts, scrub queue, re-encoder
``rrb_ring_node``      ``u_ring_node``                      RING_CLK, core  ring registers, handshake, registers
=====================  ===================================  ==============  ======================================

The wrappers are ``rrb_sram_128x64`` (around ``fakeram7_128x64``),
``rrb_clock_gate`` (around the kit's ICGx1 cell, test enable on ``scan_en``),
``rrb_sync`` (two flops, no reset), ``rrb_reset_sync`` and ``rrb_clock_mux``.
Every functional clock root passes a clock mux (``u_ck_core_mux``,
``u_rdclk_a_mux``, ``u_rdclk_b_mux``, ``u_ring_clk_mux``) that selects
``scan_clk`` when ``scan_mode`` is 1. Every reset port passes a reset
synchroniser in its own domain (``u_core_rst_sync`` and so on), which gives an
active-high synchronous reset and is forced inactive in scan mode.

Clock gates cover groups of eight or more flops: FIFO entries, decoder stages,
tracker entries, command queue entries, counters and register groups. The enable
of every gate includes its domain's reset, because every register has a
synchronous reset and must see a clock edge while the reset is high.

PHY front
~~~~~~~~~

Each cycle the framer counts the ten lane valids. Nine or ten high is a beat,
at most one high is an idle cycle, and any other count is a framing error. The
framing rules are those of the Maoming-RRB interface, section PHY bursts. All
ten lanes are written with one write enable per subchannel, including a lane
whose valid dissents, so the lane FIFOs never drift apart. A failed device that
drops its valid, or holds it high, is then corrected by the decoder like a
device that returns wrong data.

A lane FIFO entry holds 64 data bits and two flags (framing error and
overflow). The pointers are Gray coded, three bits for four entries, and each
crosses through an ``rrb_sync``. Either side's reset resets both sides. The
RDCLK side takes its own reset and the core reset (through an ``rrb_sync``)
into a four-cycle hold register. The register resets the framing at once and
the write pointers at its end, and its state (``write_busy``) crosses into
CK_CORE, where ``front_rst`` holds the read pointers in reset while
``write_busy`` or the core reset is high. The core side is therefore in reset
before the write pointers are cleared, and leaves reset only after them. The
RDCLK side does not wait for the core side. Bursts that it writes while
``front_rst`` is still high are kept, because both pointers start from zero,
and are popped once ``front_rst`` falls.

Decoder
~~~~~~~

At 8 slices a line is decoded in three stages: syndromes (E1), logs and error
location (E2), and correction with the line status (E3). At 4 slices each stage
handles codewords 0 to 3 and then 4 to 7, so the status is ready one cycle later
and the decoder takes a new line every second cycle. ``DECODER_SLICES`` values
of 5 to 7 behave as 4. The command queue's head enters the decoder's side band
in cycle 0 and comes out with the status, so the tracker sees the line and its
command together.

Command queue and readies
~~~~~~~~~~~~~~~~~~~~~~~~~

Each subchannel has a 32-entry queue of tag (12 bits), address (34) and kind
(2). Each burst pops the oldest entry. A burst that finds the queue empty is
dropped and counted in ``DROPPED_A`` (or ``_B``). Both readies are registers,
computed from the state after the current edge. They use no scheduler input of
the same cycle: each high ready is counted as a push at that edge of the kind
that needs the most room, a demand read for ``sch_a_rd_ready`` and a retry for
``sch_a_rt_ready`` alone, whether or not the scheduler pushes. A ready
therefore falls in the cycle after the push that used the last place, and can
fall one entry early for the queue and the staging slots, and up to two units
early for the shared tracker budget. Queue pops and slot and tracker frees
count in their own cycle.

``sch_a_rt_ready`` is high while the queue has room. ``sch_a_rd_ready`` also
needs a free, unreserved staging slot and room in the tracker budget:

* A demand read reserves a staging slot from its push until it is written into
  staging. The subchannel has 252 demand slots.
* A demand read holds one unit of tracker budget from its push until the
  tracker acts on it in cycle 3. The budget is shared by both subchannels. It
  counts the tracker entries in use and the demand reads of A and B that have
  been pushed and not yet acted on, whether still queued or in the pipeline.
* Each of ``sch_a_rd_ready`` and ``sch_b_rd_ready`` is high only while that
  count is at most 30, counting one unit for each read ready of A and B that is
  high at the edge, because both subchannels can push at the same edge.

The scheduler's valid, kind, tag and address arrive late in the cycle (333 ps
input delay), and in shift mode their paths need hold delay, so each goes
straight into an edge register in the command queue with no logic in front.
Copies of the two readies are registered beside them, and the push is
qualified after these registers. It is therefore known in the same cycle as a
registered push would be, and the demand count in staging and in the tracker
takes it from there.

With this budget no return ever finds the tracker full. A retry reuses its
head's entry and slot, and a scrub never enters the tracker, so neither is
counted.

Retry tracker
~~~~~~~~~~~~~

An entry holds the key (subchannel and 34-bit address), the tag, the staging
slot, the line status, the reissue count and its place in the chain of its key:
a head flag, flags for a predecessor and a successor, and the index of the
predecessor. Each entry is either a head or a held return. A head waits either for its reissue to be sent or for its
retry return, and leaves when it is completed. A held return is marked for
release when its predecessor leaves.

In cycle 3 the tracker takes at most one return per subchannel and acts on it
before the next edge. A return of A and one of B can act in the same cycle. They
never match each other, and they take free entries from opposite ends of the
table. The actions are those of the Maoming-RRB interface, section Retries and
same-line order, and are made as follows.

* A demand return compares its key with every live entry. The entry that matches
  and has no successor is the one it links behind, even one that leaves in the
  same cycle (see Protocol models).
* A retry return completes the head with the same key and tag that waits for
  its retry return. Matching on the tag as well keeps a late retry of an aborted
  head from completing a newer head of the same line.
* A completed head is pushed into the ready queue by the return that completes
  it, and its entry is freed.
* Each cycle each subchannel picks its lowest entry that is marked for
  release. The pick passes a pick register and the subchannel's action
  register, and the action pushes and frees the entry in the next cycle
  without a return of that subchannel, because a return uses the same write
  and push port. With no return the picks therefore leave one a cycle, two
  cycles after they are made.
* When an entry is picked to leave, its successor is marked for release in
  the same cycle, so a chain leaves one entry a cycle. The successor of a
  completed head, and a line linked behind an entry already picked, are marked
  in the cycle after their predecessor is freed. An uncorrectable successor
  becomes the head of the chain when it is picked, a reissue is requested for
  it, and the entries behind it stay held.

A subchannel's ready queue takes one push a cycle, from the return or else
from the action register. The picks of a subchannel pass its registers in
order, so a held line is always pushed after its predecessor, and after every
earlier return of its key.

Pending reissues are one flag per entry, set in the cycle after the head's
uncorrectable return or pick. The lowest flag of a subchannel that is not
aborting moves into the reissue register, whose fields are copied a cycle
later, and the reissue is offered from the cycle after that. The scheduler
port loads it into the ``sch_cmd`` register before any scrub completion or
scrub read, and loads no scrub command while a flag of a subchannel that is
not aborting is set or the reissue register is full. The register empties at
the registered take, so reissues leave at most one every four cycles. The
reissue count in the entry and in the staging status is the number of
reissues loaded into the ``sch_cmd`` register.

Staging
~~~~~~~

Each subchannel has two single-port banks of 128 slots, each bank built of eight
data macros (64 bits each) and one status macro (tag, address, status and
reissue count). Bit 0 of the slot number selects the bank, so consecutive
slots alternate banks. A write has priority over a read of the same bank in the
same cycle, and the losing read is issued again in the next cycle. Slots 0 to
251 are for demand reads, which take the lowest free slot in cycle 3. Scrub id
``i`` uses slot 252 + ``i``. A retry return overwrites its head's slot.

Host port
~~~~~~~~~

The host port takes the oldest ready slot of A or B, round robin when both have
one, and reads it. The read goes through the bank's read register and an A/B
select into the output queue. The head of the output queue is the host output
register, and it advances at each edge with ``host_valid`` and ``host_ready``
high. ``host_ready`` drives the head's enables directly. The arbiter counts the
lines in the queue and the reads in flight with a registered copy of the take,
and issues a read only while they number fewer than five, counting a take of
the last cycle as done. The loop from issue to a free place is five cycles
long and the queue holds five lines, so the port drains one line a cycle from
a staging backlog.

``sch_a_done`` and its tag are registered from the take, so a demand read is
reported in the cycle after the host takes it. Scrub slots are read for the
error tracker instead, one at a time, when its completion buffer is free.

Scheduler port and error tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``sch_cmd`` output register advances at each edge with ``sch_cmd_valid``
and ``sch_cmd_ready`` high, and ``sch_cmd_ready`` drives its enables directly.
When it is free or advancing it loads, of all the commands waiting at that
edge, a pending reissue first, then a scrub write or scrub done, then a scrub
read. A source learns of the load from a registered take in the next cycle,
and its offer is masked in that cycle.

The error tracker keeps a saturating 8-bit count for each of 160 devices
(8 ranks, 2 subchannels, 10 devices). Each corrected demand return, when
scrubbing is enabled, queues a scrub read. The queue has four ids. An id is busy
from queueing until its completion has been accepted on ``sch_cmd``, and a scrub
that finds no free id is dropped and counted. When both subchannels queue one in
the same cycle and one id is free, A's is kept.

Ring node
~~~~~~~~~

The ring node registers ``ring_in_data`` and drives ``ring_out_data`` from a
register. A request for this node is held and carried into CK_CORE by a
four-phase request and acknowledge handshake through ``rrb_sync``. The ring side
raises a new request only while its synchronised acknowledge is low. The frame
format and the register map are in the Maoming-RRB interface, section Register
ring.

Pipeline and latency
--------------------

Cycle ``n`` is the cycle after edge En. The table shows a clean line with no
contention. The latency runs from the line register (E0) to the host output
register.

=====  ===================================  ===================================
Cycle  8 slices                             4 slices
=====  ===================================  ===================================
0      line register, queue head            line register, queue head
1      syndromes                            syndromes, codewords 0 to 3
2      logs, error location                 syndromes 4 to 7, logs 0 to 3
3      correction, status, tracker action   logs 4 to 7, correction 0 to 3
4      staging write registers drive bank   correction 4 to 7, tracker action
5      ready queue shows slot, arbiter      staging write registers drive bank
6      read address drives bank             ready queue shows slot, arbiter
7      macro output into read register      read address drives bank
8      A/B select into output queue         macro output into read register
9      ``host_valid``                       A/B select into output queue
10                                          ``host_valid``
=====  ===================================  ===================================

That is 9 cycles against the bound of 11, and 10 against 12 at four slices.
The two spare cycles cover a bank conflict with a write and a queued ready line
ahead, and may be spent on wire stages where the placed timing needs them.

Throughput. A subchannel delivers one line per two RDCLK cycles (2.5 ns, which
is 3.75 CK_CORE cycles). At four slices the decoder takes one line every two
cycles, which is still faster. The bench runs RDCLK 1% fast (1237.5 ps), so a
block that keeps up shows about 3.72 cycles per line.

The code
--------

The symbols and codewords are defined in the Maoming-RRB interface, section
Symbols and the code. The field is GF(2^8) with the polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 2, so alpha^8 = 0x1D and
alpha^9 = 0x3A. The generator is g(x) = (x + 1)(x + alpha) = x^2 + 3x + 2,
whose roots give the two syndromes S0 = c(1) and S1 = c(alpha).

The error tracker re-encodes a corrected line. With the data sums
D0 = c0 + ... + c7 and D1 = c0 + c1 alpha + ... + c7 alpha^7, the check
symbols are

    c8 = 0xF5 D0 + 0x8A D1 and c9 = 0xF4 D0 + 0x8A D1.

For example, data symbols 0x01 to 0x08 on lanes 0 to 7 give D0 = 0x08,
D1 = 0x10, c8 = 0xB3 and c9 = 0xBB. If lane 3 then reads 0x04 + 0x5A, the
syndromes are S0 = 0x5A (log 19) and S1 = 0xEA (log 22), so j = 3 and adding S0
to lane 3 restores it.

Sizes and margins
-----------------

Lane FIFO depth. An entry written at an RDCLK edge is seen by the core after
the write pointer's synchroniser (at most three core cycles, 2.0 ns) and popped
at the next core edge (0.67 ns, one more at four slices). The freed place is
seen by the write side after the read pointer's synchroniser (at most three
RDCLK cycles, 3.75 ns). The round trip is at most 7.1 ns, while a burst is
written every 2.5 ns, so at most ``floor(7.1 / 2.5) + 1 = 3`` entries are in
use. Four entries give a power of two for the Gray pointers and 2.9 ns of
margin. An overflow can only follow a reset.

Guard time. The longest read latency is 300 ns from push to burst at the pins.
The capture and crossing add at most 5 ns. The guard of 512 CK_CORE cycles is
341 ns, which leaves 36 ns of margin, and it needs only a 9-bit counter.

Command queue. A ready can fall one entry early, so 31 of the 32 entries are
sure to be used, and they sustain the full rate of one read per 2.5 ns for any
push-to-return latency up to 77 ns. Longer latencies are throttled by the
ready and lose only throughput.

Tracker. 32 entries cover one chain of 32 returns of one line, as when the
scheduler streams reads of a hot line behind an uncorrectable one. The budget
in the read readies (see Command queue and readies) keeps the demand reads in
flight on both subchannels together at about 29 when no entry is in use, since
the two read readies are counted as pushes whether or not they are used. A read
holds its unit from the push to the tracker action in cycle 3, so at the full
rate on both subchannels (two reads per 2.5 ns) the action may follow the push
by up to ``29 x 2.5 / 2 = 36`` ns. A line reaches cycle 3 about 6.5 ns after
its first beat is at the pins. The write pointer moves at the third RDCLK edge
after the first beat's launch (3.2 ns, as the beat is at the pins 560 ps after
it), the pointer synchroniser and the pop take 1.3 to 2.0 ns, and cycles 0 to 2
take 2.0 ns. Full rate on both subchannels therefore holds up to a latency from
push to first beat of about ``36 - 6.5 = 30`` ns. The sustained workload must
use a latency below that figure, or it measures the budget and not the
datapath.

Staging. Two banks of 128 lines give 256 slots per subchannel. Four are kept for
scrubs, and 252 hold demand lines while the host is stalled. The ready can fall
one slot early, so at 3.75 cycles per line the host can stall for at least 941
cycles (627 ns) before ``sch_a_rd_ready`` falls.

Retry budget. A head gets two reissues, and when the second also fails the
line is delivered with poison and the exhausted bit. Each reissue costs the
scheduler's reissue delay and one push-to-return latency, and the lines held
behind the head wait as long, so a failing line holds its key for at most two
such round trips.

Resets
------

What each reset does alone is given in the Maoming-RRB interface, section
Clocks and resets. Each table adds up the steps of a reset through its
synchroniser, the registers that it clears and the reset states that it hands
to another domain, with one edge lost in each synchroniser. The RDCLK minimum
is twice its sum, the CK_CORE minimum covers its sum and the RDCLK minimum, and
the RING_CLK minimum is its sum, each rounded up to a power of two.

RDCLK_A (or RDCLK_B), in RDCLK cycles:

============================================================  ======
Step                                                          Cycles
============================================================  ======
reset synchroniser, one edge possibly lost                    3
hold register, framing reset, ``write_busy`` raised           2
``front_rst`` raised (2.7 ns), write pointers reset           3
sum                                                           8
minimum                                                       16
============================================================  ======

CK_CORE, in core cycles:

============================================================  ======
Step                                                          Cycles
============================================================  ======
reset synchroniser, one edge possibly lost                    3
every core register, through the gated clocks                 1
reset state into both RDCLK domains (three cycles, 3.75 ns)   6
RDCLK side of every FIFO (five RDCLK cycles, 6.25 ns)         10
RDCLK reset state back into CK_CORE                           3
sum                                                           23
RDCLK side held for its own minimum (20 ns)                   30
minimum                                                       32
============================================================  ======

A core reset must hold each RDCLK side in reset at least as long as that side's
own minimum, so the core minimum is the RDCLK minimum in core cycles (20 ns
against 21.3 ns) and not twice its own sum.

RING_CLK, in ring cycles:

============================================================  ======
Step                                                          Cycles
============================================================  ======
reset synchroniser, one edge possibly lost                    3
ring input and output registers, held frame                   1
request falls into CK_CORE (two core cycles)                  1
acknowledge falls and is synchronised back                    3
minimum                                                       8
============================================================  ======

The ring node keeps its core-side registers through a ring reset, and the ring
minimum already covers the handshake, so no margin is added.

After a reset of RDCLK or CK_CORE the subchannel runs the guard of the
Maoming-RRB interface, section Subchannel abort. The guard counter starts when
``front_rst`` is low, the command queue is empty and the tracker holds no entry
of the subchannel. Every clock must run during a reset.

Subchannel abort
----------------

An abort starts at the rise of ``front_rst`` while ``core_rst`` is low, or in
the cycle after a burst marked with a framing error has paired with a command
in cycle 0. That burst is answered like any other. From that cycle on the
command queue pairs no burst, so every later burst of the subchannel is dropped
and counted. The abort state itself is entered when the marked burst reaches
the tracker, and bursts already past cycle 0 finish normally. At an abort by
``front_rst`` the abort state is entered at once: a burst that has paired but
not reached cycle 3 gets the abort answer there, and bursts still in the lane
FIFOs are lost and their commands swept. Then both readies fall and the
subchannel is swept:

1. The queued commands are fed into the pipeline in queue order, one in each
   cycle in which the decoder could take a line, each as a return with the
   abort status in place of a burst. A demand read is then handled like a
   return by the tracker. With no live entry of its key it is written into its
   reserved slot with poison and the abort bit and pushed. With a live entry it
   is held behind it, so it cannot overtake an earlier read of its line. A retry
   completes its head with poison and the abort bit. A scrub read frees its
   scrub id with a scrub done on ``sch_cmd``.
2. When the last command has passed cycle 3, each remaining head of the
   subchannel has its status rewritten with poison and the abort bit and is
   pushed, and its pending reissue flag is cleared. Its held returns are
   released in order, each with its own data and status. A held return that
   is uncorrectable is ended like a head instead of getting a reissue, since
   no retry can be pushed now. A reissue that is not yet in the ``sch_cmd``
   register is dropped and never counted. The one head whose reissue is in the
   ``sch_cmd`` register is skipped by the sweep until the scheduler has taken
   that reissue (see Protocol models), and the other heads do not wait.
3. The guard runs.

The sweep therefore ends every read of the subchannel, in the order that the
same-line rules need, before the readies rise again. Bursts of a read pushed
before the abort can still arrive during the sweep and the guard. They find the
queue empty and are dropped, so the guard covers the whole read latency after
the last command has been answered.

A reissue that the scheduler has already taken for an aborted head may still be
pushed as a retry after the guard. Its return matches no waiting head with its
key and tag, so it is dropped and counted.

Floorplan
---------

Outline. The starting utilisation of 62% is taken over the core as standard-cell
area after the scan-flop swap, before the clock tree and repair, plus macro
area. The first estimate is 15,500 um\ :sup:`2` of cells (29,000 flops at
0.3645 um\ :sup:`2` and 56,000 other cells at about 0.09 um\ :sup:`2`) and
13,000 um\ :sup:`2` of macros (36 x 16.72 x 21.6 um). That gives

    (15,500 + 13,000) / 0.62 = 45,970 um\ :sup:`2`, and at 2.2 : 1 a core of
    sqrt(45,970 x 2.2) = 318 um by 145 um.

The first synthesis gives the real cell area, and the outline is then set from
it in the same way, keeping the aspect ratio.

Bands. The data flows from south to north, so the core has three bands, with
subchannel A in the west half and B in the east half of each (estimates):

=======  ======  ===================================================================
Band     Height  Contents
=======  ======  ===================================================================
south    31 um   lane capture flops and FIFOs in a row at their pins, lane by lane,
                 line registers and decoder slices just north of them
middle   69 um   18 macros per subchannel in three rows of six, with their registers
                 in the channels
north    45 um   output queue and host output register at the middle, tracker and
                 command queues toward the west, error tracker, scheduler port and
                 ring node along the west edge
=======  ======  ===================================================================

Macros. The macro pins are on M4 along one vertical edge (the west edge in R0).
Macros stand in facing pairs, MY on the west and R0 on the east, so that both
pin edges open onto one shared 12 um channel. That channel holds the write and
read registers of the pair (about 274 bits) and the hold buffers that the
macros' 50 ps input hold needs. No macro is rotated by 90 degrees, because the
pins would then leave M4. The halo beside a macro is 0.5 um. One pair is
``2 x 16.72 + 12 = 45.4`` um wide, three pairs with their halos take 139 um of
the 159 um half, and the remaining 20 um of each half forms a logic column at
the middle of the die for the read data going north. Pairs stand back to back
with 1 um between them, the two halos, because abutting M4 obstructions break the
spacing rule. Three rows of 21.6 um with two 2.16 um gaps (eight rows, so that
the pins stay on M4 tracks) give the middle band's 69 um. Bank 0 is nearest the decoders:

=====================  ==================  ==================  ==================
Row                    Pair 1 (west)       Pair 2              Pair 3 (east)
=====================  ==================  ==================  ==================
3 (north)              bank 1 data 2, 3    bank 1 data 4, 5    bank 1 data 6, 7
2                      bank 0 data 6, 7    bank 0, 1 status    bank 1 data 0, 1
1 (south)              bank 0 data 0, 1    bank 0 data 2, 3    bank 0 data 4, 5
=====================  ==================  ==================  ==================

The table shows subchannel A. Subchannel B is the mirror image about the
middle of the die.

Pins. The PHY pins of each subchannel run along its half of the south edge in
lane order, each lane's 32 data bits and valid together, with the RDCLK pin and
its reset at the middle of the ten lanes. The host pins are centred on the north
edge, with ``ck_core`` and ``core_rst_n`` at its west end. The scheduler and
ring pins are on the west edge and the test pins on the east edge. The pin order
file gives the exact order.

Clock plan
----------

CK_CORE enters at the north end of the west edge. Most of its registers sit
north of the die's centre (their weighted centroid is at 163, 92 um), with the
decoders in the south band and the staging registers in the macro channels. The
clock mux takes ``ck_core`` straight from the pin. A placed trunk of SLVT
buffers on M6 and M7, with a rule of twice the width and spacing, runs from the
tree builder's root buffer beside the mux to the register centroid (two spans of
about 105 um and one of 113 um). The clock tree builder then builds the tree
below the trunk in SLVT cells, up to six levels deep with the clock gates. The
eight gates that drive more than 128 registers (the staging read registers, the
host output queue entries and the error tracker's partial symbols) get two
levels below them, against one or none below the small gates, so each takes its
clock one level higher up. Every CK_CORE clock gate is an SLVT cell. The macro
clock pins hang on the register tree, each with a buffer of its own beside the
pin.

The stage budget at the slow corner, against the latest register of the
routed layout (late arrival, ps, ``make clock_paths``):

=====================================  ======  ==========  ==========
Section                                Stages  Budget      Routed
=====================================  ======  ==========  ==========
clock mux cell                         1       35          23
trunk, mux to centroid, 324 um         3       95          112
tree and gates to the register         6       200         235
total, latest register                 10      330         371
limit                                          380         377
=====================================  ======  ==========  ==========

The insertion of 377 ps is that of a macro clock pin, which the limit covers
too.

We first planned a balanced H-tree from the centre to 16 taps in a 4 x 4 grid
with the tree builder below each tap. Built that way it took 536 ps, because
the tree builder then builds each tap and each gated net on its own, neither
sizing the gates nor balancing the branches against each other. Splitting
the large gates in the RTL did not route. Both trials are described in the
fifth pass's run record. The same path in RVT cells would take about 480 ps,
so the CK_CORE trunk, tree buffers and clock gates are SLVT, a few hundred
cells, well inside the 25% SLVT limit. Skew is held to 60 ps at every corner,
and the registers on port paths to within 33 ps (5% of the period) of the
mean arrival.

Each RDCLK tree starts at its pin in the middle of its ten lanes and reaches
lanes up to 80 um away. It is balanced across the lanes to at most 25 ps within
a lane and 60 ps across the ten, with at most 380 ps of insertion. Its insertion
also sets the capture point (see Port budgets), and the target is about 300 ps.
SCAN_CLK reaches only the four clock muxes. In shift mode it then runs through
all four trees, whose insertions differ by up to 150 ps, so the functional
paths between domains would miss hold. The scan clock port therefore gets its
own SLVT repeater chain to each mux, and delay buffers before the RDCLK and ring
muxes bring those trees' mean arrival to about 10 ps after CK_CORE's at the fast
corner, where hold binds. Most paths between domains run into CK_CORE, so the
small lead keeps their hold. The functional clocks never pass these buffers.

Port budgets
------------

Ports are budgeted against the mean clock arrival, except the PHY inputs. Every
data input is registered at the edge, and every output comes from a register.
``host_ready`` and ``sch_cmd_ready`` drive their output registers' enables.

======================  ========  =======  =========================================
Path                    Delay ps  Left ps  Arithmetic
======================  ========  =======  =========================================
host output             267       346      666 - 267 - 20 - 33, for clock to output
                                           and the wire to the pin
``host_ready`` enables  267       311      666 - 267 - 20 - 33 - 35 (setup and
                                           derate), for a tree to 533 flops
scheduler output        333       280      666 - 333 - 20 - 33
``sch_cmd_ready``       333       245      280 - 35, for a tree to 690 flops
scheduler inputs        333       245      into an edge register
ring                    4,000     5,700    10,000 - 4,000 - 300
scan, shift mode        2,000     7,700    10,000 - 2,000 - 300
======================  ========  =======  =========================================

PHY capture. The PHY data is valid at the pin from 560 ps to 1,310 ps after the
rising edge of RDCLK at its pin. The capture flops take it on the falling edge,
which arrives at the flops at 625 + L ps, where L is the tree's insertion. With
an input path of d ps, about 20 ps of setup and 30 ps of uncertainty, setup needs

    560 + d + 20 + 30 <= 625 + L, so L >= d - 15 ps,

and with about 10 ps of hold and 8 ps of uncertainty, hold needs

    1,310 + d >= 625 + L + 10 + 8, so L <= 667 + d ps.

The insertion limit of 380 ps is therefore the only upper bound, and the 640
data inputs need no hold buffers. At L = 300 ps and d = 60 ps there are 255 ps
of setup slack and about 400 ps of hold slack.

Crossings. Every path between clock domains is bounded by a maximum delay of one
CK_CORE period (666 ps), which keeps the Gray pointers' skew below one
destination cycle.

Hold margin. Sign-off must leave at least 5 ps of hold at FF in both modes.
Timing of a block instance at the chip level reads its boundary and macro
paths a few picoseconds worse than the block alone (other drivers, coupling at
the pins), so the chip needs that much in hand. Our own extraction of the
routed block and sign-off's differ by up to 3 ps at FF: a repair to 3 ps left
0.9 ps in sign-off on the fourth routed pass. The routed ECO therefore repairs
hold to 5 + 3 = 8 ps in both modes, and setup at SS must still meet after it.

Power plan
----------

Signals use M1 to M7, and M8 and M9 carry power only. The grid has:

* M1 rails on the standard-cell rows (0.27 um pitch of rows),
* M5 and M6 straps at 5.4 um pitch, which also strap the macros' M4 supply
  stripes from M5,
* an M8 and M9 mesh, whose M9 straps are the block's supply pins that the chip's
  grid lands on.

The 3% limit applies per rail at the slow corner's 0.63 V, so each rail may drop
18.9 mV from the M9 pins. That is the block's own share, and the chip's grid
above it has its own.

The macros draw 3 mW each at the full read rate, 108 mW in all, and the logic
about 90 mW (estimate), so the block draws about 0.2 W or 0.32 A. The densest
area is the macro band, at about 13 uA/um\ :sup:`2` over a macro. We split the
18.9 mV as 4 mV for the M1 rails and their via stacks, 6 mV for the M5 and M6
straps, 6 mV for the M8 mesh and its via stacks, and 3 mV of margin. An M8
strap at pitch P fed from M9 straps at pitch Q drops J P Q\ :sup:`2` r / 8. With
M8 no more resistive than M7 (about 0.4 ohm per square), 2 um straps give
r = 0.2 ohm/um, and P = Q = 20 um gives 2.6 mV over a macro, inside its share.
The power-grid analysis at the first full pass confirms the figures.

Scan plan
---------

About 29,000 flops go into 32 chains, ported on the east edge. Chains are
stitched by location after the first global placement, and each stays inside
one functional clock tree, so shift needs no lockup latch between trees. The
split follows the flop count of each domain (estimate):

==========  ======  ======  ==============
Domain      Flops   Chains  Flops a chain
==========  ======  ======  ==============
CK_CORE     22,100  23      about 960
RDCLK_A     3,360   4       about 840
RDCLK_B     3,360   4       about 840
RING_CLK    200     1       about 200
==========  ======  ======  ==============

The falling-edge capture flops come first in their chains, so each shift moves
through them half a cycle before the rising-edge flops that follow. No chain
ends on the first stage of a synchroniser, because its output would then leave
the block on ``scan_out`` in functional mode, where it can be metastable.

Registers
---------

The ring frame and the register map are given in the Maoming-RRB interface,
section Register ring. Counters and status bits are updated in CK_CORE and
change at most once a cycle. The error count index is ``n = 20 rank + 10
subchannel + device``, with the rank in address bits 33 to 31, and the count
is read one cycle after its index is set.

Protocol models
---------------

Two Murphi models in ``formal/`` check the ordering and retry rules, and
``make model`` runs them with ``formal/run_models.sh``. Each must finish within
five minutes.

=================  ======================================  ===========  ========
Model              Size                                    States       Time
=================  ======================================  ===========  ========
``messages.m``     one subchannel, two lines, two demand   256,246      3 s
                   tags, one scrub id, one host write
                   to line X, one abort
``pipeline.m``     one subchannel, two lines, three tags,  5,676,789    2 min
                   three tracker entries, one host write
                   to line X
=================  ======================================  ===========  ========

The message model has the scheduler, DRAM, the block and the host exchanging
the messages of the Maoming-RRB interface. A message that a state does not
expect is an error, for example a reissue for a read that is not outstanding, or
a scrub write with no scrub read. The abort comes from a burst marked with a
framing error or from an RDCLK reset, once. The model checks that every demand
read is answered exactly once, that a line that is not poisoned carries the data
that was current at its read, that no host write overtakes a read or a scrub of
its line, that a scrub write never puts back stale data, and that the system
never deadlocks and can always drain.

The pipeline model fires one rule for each CK_CORE edge. It holds the command
queue, the lines in cycles 0 to 3, the tracker entries with their head, tail,
next and release flags, the reissue register, the two-edge delay of staging
writes and ready pushes, the staging slots and the ready queue. A line can
enter cycle 0 in any cycle in which a command is queued, so a demand read can
act one, two or three cycles behind a retry return of its line (R6), and a
release can fall in the same cycle as a new return of its key (R7). It checks
that every tag is pushed exactly once, that a line is never pushed ahead of an
earlier read of its line, that the host never reads a slot before its final
write, that each line has at most one head and one tail, and that every read
is eventually answered.

Two rules of the design answer cases that the models reach:

* A return may link behind an entry that leaves in the same cycle; its
  successor is then marked for release in the next cycle, so it is never left
  held (R6 within one cycle). Bench case: demand T2 of line Y fails and T1 of
  Y is held behind it. T2's retry return is clean, and demand T0 of Y acts in
  cycle 3 exactly in the cycle that the walk frees T1. The host must get T2,
  T1 and T0 in that order.
* A head whose reissue is still in the ``sch_cmd`` register is not ended by an
  abort until the scheduler has taken that reissue, and the scheduler drops a
  retry that it has not yet pushed once the tag is reported done. Without these,
  the tag is reported done, reused for a read of another line, and the old
  reissue then reaches the scheduler as if it belonged to the new read. Bench
  case: demand T0 of X fails, and ``sch_cmd_ready`` is held low while T0's
  reissue waits in the register. An RDCLK reset is applied. The block must not
  deliver T0's aborted line until the scheduler has taken the reissue, and the
  bench scheduler, which reuses T0 for a read of Y after the done, must never
  see a reissue or retry of T0 for line X after that.

The models leave out:

* data bits, codewords and the decoder. A return is clean, corrected or
  uncorrectable by free choice, and a line's data is a version number.
* the lane FIFOs, framing, the crossing and the resets, except that the message
  model has one subchannel abort.
* the second subchannel, so the two returns of one cycle, the shared tracker
  budget and the round robin of the host port are covered only by the bench.
* staging banks, bank conflicts, the output queue and ``host_ready``, which
  only delay a line in order. The host and the scheduler may act several times
  between two edges, which allows more orders than the ports do.
* the abort in the pipeline model, and the release walk in the message model,
  which releases a whole chain in one step.
* the one-cycle delay of the successor mark after a retry return completes a
  head: the pipeline model marks that successor in the same cycle.
* counters, the ring and the error counts.
