Maoming-RRB interface
=====================

The read retry buffer sits between one DDR5 PHY channel (two subchannels, A
and B) and the host side of the memory-expansion controller. It captures each
read burst, corrects it, retries it when it cannot be corrected, stages it in
SRAM and returns it to the host. This document gives everything that can be
seen at the ports and registers. The implementation plan is in the Maoming-RRB
specification.

Clocks and resets
-----------------

===============  =========  ======  =============================================
Port             SDC clock  Period  Use
===============  =========  ======  =============================================
``ck_core``      CK_CORE    666 ps  host, scheduler and all core logic
``rdclk_a``      RDCLK_A    1250    PHY A capture and the write side of its FIFOs
``rdclk_b``      RDCLK_B    1250    PHY B, the same
``ring_clk``     RING_CLK   10 ns   register ring
``scan_clk``     SCAN_CLK   10 ns   every register, in scan shift only
===============  =========  ======  =============================================

The functional clocks are asynchronous to each other. Every reset port is
active low and asynchronous to every clock, and passes a two-flop synchroniser
in its own domain. Every clock must run while any reset is low.

=================  ===================  =========================================
Reset              Minimum low time     What it resets
=================  ===================  =========================================
``core_rst_n``     32 CK_CORE cycles    all core state, and both sides of both
                                        subchannels' lane FIFOs
``rdclk_a_rst_n``  16 RDCLK_A cycles    PHY A capture, framing, both sides of
                                        the A lane FIFOs; aborts A's reads
``rdclk_b_rst_n``  16 RDCLK_B cycles    the same for B
``ring_rst_n``     8 RING_CLK cycles    the ring side of the ring node
=================  ===================  =========================================

The minimum lengths are derived in the specification (section Resets).

A reset of CK_CORE alone ends every read in flight without an answer. No
``host_valid``, ``sch_*_done`` or ``sch_cmd`` completion is given for any command
accepted before it, including scrub reads. The scheduler must treat the reset as
the end of all those reads and release any line lock it holds for them. The ring
registers return to their reset values.

A reset of RDCLK_A (or RDCLK_B) alone aborts that subchannel, as described under
Subchannel abort. The other subchannel is not disturbed.

A reset of RING_CLK alone abandons the ring frame in flight and keeps the
core-side registers. A request that was already carried into the core may still
take effect once.

The ports and the PHY capture stop and run again at these edges, counted after
the fall and after the rise of the reset. A synchroniser that goes metastable
adds one edge.

=================  ======================  ========================  ========================
Reset              Ports or capture        Stop at                   Run again from
=================  ======================  ========================  ========================
``core_rst_n``     every core output       3rd CK_CORE edge          3rd CK_CORE edge
                   register
``core_rst_n``     PHY capture of A and B  5th RDCLK edge after the  7th RDCLK edge after the
                                           2nd CK_CORE edge          2nd CK_CORE edge
``rdclk_a_rst_n``  PHY capture of A        5th RDCLK_A edge          7th RDCLK_A edge
``rdclk_a_rst_n``  ``sch_a_rd_ready``,     4th CK_CORE edge after    end of the guard
                   ``sch_a_rt_ready``      the 4th RDCLK_A edge
``ring_rst_n``     ring node               3rd RING_CLK edge         3rd RING_CLK edge
=================  ======================  ========================  ========================

The core outputs are ``host_valid``, ``sch_a_done`` (and ``_b_``),
``sch_cmd_valid`` and the read and retry readies, which after a core reset
stay low until the end of the guard (see Subchannel abort). No port accepts a
transfer while its valid or ready is held low. The PHY capture writes its last
burst into the lane FIFOs at the edge before it stops. When it runs again the
framing is disarmed, and it takes bursts without waiting for the core side.

Port list
---------

PHY, south edge. Subchannel A is on the west half, B on the east half.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``rdclk_a``        in   1      forwarded clock of subchannel A
``rdclk_a_rst_n``  in   1      reset of the RDCLK_A domain
``phy_a_data``     in   320    lane ``l`` (device ``l``) in bits 32l+31 to 32l
``phy_a_valid``    in   10     one valid per lane
``rdclk_b`` ...    in          the same four ports for subchannel B
=================  ===  =====  ==============================================

Host return, north edge.

===============  ===  =====  ==============================================
Port             Dir  Width  Description
===============  ===  =====  ==============================================
``host_valid``   out  1      a line is presented
``host_ready``   in   1      the host takes the line at this edge
``host_data``    out  512    line data, device ``l`` in bits 64l+63 to 64l
``host_status``  out  8      see Host status
``host_tag``     out  12     the read's tag as pushed by the scheduler
===============  ===  =====  ==============================================

Channel scheduler, west edge (subchannel A shown, B has ``sch_b_``).

=====================  ===  =====  =========================================
Port                   Dir  Width  Description
=====================  ===  =====  =========================================
``sch_a_rd_valid``     in   1      the scheduler issues a read on A
``sch_a_rd_ready``     out  1      a demand or scrub read can be accepted
``sch_a_rt_ready``     out  1      a retry read can be accepted
``sch_a_rd_tag``       in   12     tag (a scrub's tag is its scrub id)
``sch_a_rd_addr``      in   34     line address; bits 33 to 31 are the rank
``sch_a_rd_kind``      in   2      0 demand, 1 retry, 2 scrub, 3 demand
``sch_a_done``         out  1      a demand read is final
``sch_a_done_tag``     out  12     its tag
``sch_cmd_valid``      out  1      a command to the scheduler
``sch_cmd_ready``      in   1      the scheduler takes it at this edge
``sch_cmd_op``         out  2      0 reissue, 1 scrub read, 2 scrub write,
                                   3 scrub done
``sch_cmd_sub``        out  1      subchannel (0 A, 1 B)
``sch_cmd_tag``        out  12     reissue: the read's tag; scrub: scrub id
``sch_cmd_addr``       out  34     line address
``sch_cmd_data``       out  640    scrub write codeword, device ``l`` in bits
                                   64l+63 to 64l; zero for other operations
=====================  ===  =====  =========================================

Register ring, west edge.

===================  ===  =====  ===========================================
Port                 Dir  Width  Description
===================  ===  =====  ===========================================
``ring_clk``         in   1      ring clock
``ring_rst_n``       in   1      ring reset
``ring_in_valid``    in   1      a frame arrives
``ring_in_data``     in   48     the frame
``ring_out_valid``   out  1      a frame leaves
``ring_out_data``    out  48     the frame
===================  ===  =====  ===========================================

Core clock at the north end of the west edge: ``ck_core`` and ``core_rst_n``.

Test, east edge: ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in`` (32) and
``scan_out`` (32). In functional mode ``scan_mode`` and ``scan_en`` are 0 and
``scan_out`` is 0 before scan insertion. In scan shift both are 1 and every
register shifts on SCAN_CLK. ``scan_mode`` changes only with the functional
clocks stopped, and every domain must be reset after scan.

PHY bursts
----------

A line is one burst of two beats on each of the ten lanes. In each RDCLK cycle
the PHY drives 32 bits and a valid per lane, launched at the rising edge and
valid at the pin from 560 ps to 1310 ps after it. The block samples on the
falling edge. Beat 0 gives bits 31 to 0 of the lane's 64-bit burst and beat 1
gives bits 63 to 32. The PHY cannot be stalled.

Each cycle the ten valids are counted. Nine or ten high is a beat, at most one
high is an idle cycle, and any other count is a framing error. A single
dissenting lane is therefore written with the others, and its symbols are
corrected by the decoder like any failed device. Framing is per subchannel:

* After a reset the framing is disarmed and arms on the first idle cycle.
  While it is disarmed no cycle writes a burst, a framing error count
  included.
* When armed, two beats make a burst, which is written into the lane FIFOs.
* An idle cycle after a lone beat writes one burst marked with a framing
  error and keeps the framing armed.
* A framing error count writes one burst marked with a framing error, and
  disarms the framing until the next idle cycle.
* A burst that finds the lane FIFOs full is lost and sets the sticky overflow
  status. The next burst written is marked with a framing error.

A burst marked with a framing error pairs with the head command like any
other, is delivered poisoned with the framing status bit, and starts a
subchannel abort (see Subchannel abort). A marked burst that finds the command
queue empty is dropped and counted, sets the framing status bit and starts no
abort.

Symbols and the code
--------------------

Symbol ``k`` (0 to 7) of a lane is bits 8k+7 to 8k of its burst. Codeword ``k``
is symbol ``k`` of lanes 0 to 9. Lanes 0 to 7 carry data and lanes 8 and 9 the
check symbols. The code is Reed-Solomon (10,8) over GF(2^8) with the field
polynomial x^8 + x^4 + x^3 + x^2 + 1 and the primitive element alpha = 2. The
generator is (x + 1)(x + alpha), so a codeword ``c`` satisfies

    S0 = c0 + c1 + ... + c9 = 0 and S1 = c0 + c1 alpha + ... + c9 alpha^9 = 0.

A codeword with S0 and S1 both zero is clean. With both non-zero and
j = log(S1) - log(S0) mod 255 below 10, symbol ``j`` is corrected by adding S0.
Any other case is uncorrectable.

A line is clean when all eight codewords are clean. It is corrected when every
codeword that is not clean is corrected, and all of them correct the same lane.
Otherwise it is uncorrectable, because one failed device hits the same lane in
every codeword. ``host_data`` carries the corrected data lanes 0 to 7.

Scheduler read commands
-----------------------

The scheduler pushes the tag, address and kind of each read on
``sch_a_rd_*`` when it issues the read to DRAM. A demand or scrub read is taken
at an edge with ``sch_a_rd_valid`` and ``sch_a_rd_ready`` high. A retry read is
taken at an edge with ``sch_a_rd_valid`` and ``sch_a_rt_ready`` high. The
scheduler must not present a read of one kind while only the other ready is
high. Both readies are registers and use no scheduler input of the same
cycle. Each high ready is counted as a push of the kind that needs the most
room (a demand read for ``sch_a_rd_ready``, a retry for ``sch_a_rt_ready``
alone), so a ready falls the cycle after a push that used the last place, and
can fall one entry early for the queue and the staging slots, and up to two
units early for the tracker budget, when the scheduler does not push.

``sch_a_rd_ready`` is high in a cycle only if all of these held after the
edge that began it, with the pushes that the readies high before that edge
allowed counted as made:

* the 32-entry command queue has room;
* a staging slot is free that no other accepted demand read has reserved (252
  slots per subchannel);
* the tracker budget is at most 30. The budget is shared by both subchannels and
  counts the retry tracker entries in use plus the demand reads of A and B that
  have been pushed and not yet acted on by the tracker. Both subchannels can push
  at one edge, so each read ready needs two units to spare.

``sch_a_rt_ready`` is high while the queue has room, counted the same way. A
retry reuses its head's slot and tracker entry, so it needs neither, and a
retry can always be pushed while queued demand reads return. With the budget no
return ever finds the tracker full. It also limits the demand reads in flight
on both subchannels together to about 29, so full rate on both holds only up
to the latency from push to first beat derived in the Maoming-RRB
specification (section Sizes and margins).

DRAM returns each subchannel's bursts in push order, each within 300 ns of its
push. Each burst pairs with the oldest queued command. A burst that finds the
queue empty is dropped and counted.

A demand tag may be reused once ``sch_a_done`` has reported it. A retry read
carries the tag and address of the reissue command it answers.

Scheduler commands
------------------

``sch_cmd`` carries four operations. An empty output register
(``sch_cmd_valid`` low) loads a command at any edge, whatever
``sch_cmd_ready``. A full one advances only at an edge with ``sch_cmd_valid``
and ``sch_cmd_ready`` high, and otherwise holds.

================  =============================================================
Operation         Meaning
================  =============================================================
reissue (0)       read ``addr`` on ``sub`` again and push it as a retry with ``tag``
scrub read (1)    read ``addr`` on ``sub`` and push it as a scrub with ``tag``
scrub write (2)   write the corrected codeword ``data`` to ``addr``, which ends
                  scrub ``tag``
scrub done (3)    end scrub ``tag`` with no write
================  =============================================================

At each load the register takes, of all commands waiting at that edge, a
reissue first, then a scrub write or scrub done, then a scrub read. A reissue
waits from the cycle after its line has become a head, or after its retry has
returned uncorrectable. Among reissues the order is free. The
scheduler must follow these rules:

* ``sch_cmd_ready`` never waits for a read to complete. Before it issues a
  scrub read, the scheduler reserves a write-buffer entry for its scrub write.
* Every scrub read gets exactly one scrub write or scrub done. The scheduler
  holds host writes to that line from the scrub read until then.
* A host write to a line waits until every earlier read of that line has been
  reported on ``sch_a_done``, because a reissue after the write would return
  newer data.
* A reissue whose tag has already been reported done (after an abort) is
  discarded, whether it arrives after the done or was taken before it and not
  yet pushed as a retry.

At most four scrubs (ids 0 to 3) are outstanding at once.

Host return
-----------

An empty host output register (``host_valid`` low) loads a line at any edge,
whatever ``host_ready``. A full one advances only at an edge with
``host_valid`` and ``host_ready`` high, and otherwise holds ``host_data``,
``host_status`` and ``host_tag``. They change only when a new line is
presented, so while ``host_valid`` is low they keep the last line taken (after
a core reset their value is undefined until the first line). The host may drive
``host_ready`` freely. Every demand read is answered exactly once, then
reported on ``sch_a_done`` (or ``_b_``) with its tag in the same cycle as, or
after, the cycle it is taken. Retry reads are answered under the original tag.
Scrub reads never reach the host.

=====  ===================================================================
Bit    Host status
=====  ===================================================================
0      poison: the data must not be used
1      corrected: one device was corrected (the final read's)
2      exhausted: the read failed again after two reissues
3      framing error on the burst
4      abort: the subchannel was reset or recovered before the burst reached
       the tracker
5      subchannel (0 A, 1 B)
7:6    number of reissues, 0 to 2
=====  ===================================================================

Subchannels are served round robin when both have lines ready. The order
between lines of different addresses is free. Lines of one address on one
subchannel leave in the order of their returns, as the same-line rules below
state.

Retries and same-line order
---------------------------

A return is keyed by its subchannel and address (35 bits). The retry tracker
holds 32 entries shared by both subchannels. Each return is compared with every
entry in one cycle.

* A clean or corrected demand return whose key has no live entry is delivered.
* An uncorrectable demand return whose key has no live entry becomes a head. A
  reissue is sent on ``sch_cmd``.
* A demand return whose key has a live entry is held behind the last entry of
  that key, whatever its own status.
* A retry return completes the head that has its key and tag. If it is clean or corrected, the head is
  delivered with it. If it is uncorrectable and the head has had fewer than two
  reissues, another reissue is sent. After the second failed reissue the head is
  delivered with poison and the exhausted bit.
* When a head is delivered, the held returns behind it follow in arrival
  order. A held return that is uncorrectable becomes the new head and gets its
  own two reissues, and the returns behind it stay held.
* A retry return that matches no head is dropped and counted.

A released line never overtakes its head or an earlier return of its key. The
two subchannels never match each other. A return that is the same line as the
previous one of its subchannel, one cycle behind it, sees the tracker as that
return left it.

Scrubbing
---------

Each corrected demand or retry return adds one to the saturating 8-bit count of
its rank, subchannel and device. Each one that leaves its count at or above
``THRESHOLD`` sets the threshold status bit, and writing ``THRESHOLD`` sets
nothing. When scrubbing is enabled, each corrected demand return also queues a
scrub read of its line. The queue holds four scrubs; a fifth is dropped and
counted. A burst marked with a framing error is never counted as corrected and
queues no scrub, whatever its data.

A scrub return is decoded like any line but never enters the tracker and never
reaches the host. If it was corrected, its corrected data is re-encoded and sent
as a scrub write. If it was clean or uncorrectable, a scrub done is sent.

Subchannel abort
----------------

A subchannel is aborted by a reset of its RDCLK domain, or by a burst marked
with a framing error that pairs with a command. A reset of the RDCLK domain
ends with poison and the abort bit every read of the subchannel whose burst has
not reached the tracker when the abort starts, including a burst whose last
beat reached the pins up to about one RDCLK cycle before the reset fell. From
the cycle after a marked burst has paired, no later burst of the subchannel
pairs. Then, for that subchannel:

1. ``sch_a_rd_ready`` and ``sch_a_rt_ready`` fall and stay low.
2. Every queued command is answered in queue order, through the tracker like a
   return, so the same-line rules hold. A demand read ends with poison and the
   abort bit. A retry ends its head with poison and the abort bit. A scrub read
   is ended with scrub done.
3. Every head of the subchannel still waiting for a reissue is then delivered
   with poison and the abort bit, and its held returns follow it in order. A
   held return keeps its own data and status, except that an uncorrectable one
   ends with poison and the abort bit. A reissue not yet loaded into the
   ``sch_cmd`` register is cancelled, and neither ``REISSUES`` nor the head's
   reissue count counts it. A head whose reissue is in the ``sch_cmd`` register
   is ended only after the scheduler has taken that reissue. The other heads
   do not wait for it.
4. Bursts that arrive are dropped and counted.
5. 512 CK_CORE cycles (341 ns) after the reset has ended, the queue is empty and
   the tracker holds no entry of the subchannel, both readies rise again. That
   is longer than the longest read latency, so no burst of a read issued before
   the abort can pair with a command pushed after it.

A core reset starts the same guard on both subchannels. Scrub reads that the
block has queued but not yet sent on ``sch_cmd`` when their subchannel aborts
are still sent.

Register ring
-------------

The ring carries 48-bit frames, one per RING_CLK cycle with its valid.

=======  ==============================================================
Bits     Frame field
=======  ==============================================================
47       response: set by the node that answers
46       write (1) or read (0)
45:40    hop count
39:32    register address
31:0     data: write data, or read data in a response
=======  ==============================================================

A request with hop count zero is for this node. The node takes it, carries it
into CK_CORE, performs it, and sends the response (the same frame with bit 47
set and, for a read, the read data) on the first ring cycle with no frame to
pass. A request with a non-zero hop count leaves with the count less one, two
RING_CLK cycles after it arrived, because both the input and the output are
registered. A response passes unchanged. A request for this node is in flight
from the edge that registers it at the input until the edge that registers its
response at the output. Another request for this node that arrives in that time
is dropped and sets the ring overrun status bit, and one that arrives at that
edge or later is taken. A read of an unused address returns zero. A write to a
read-only or unused address is ignored.

=======  ======================  ====  =========================================
Address  Register                R/W   Description
=======  ======================  ====  =========================================
0x00     ``ID``                  R     0x52524201
0x01     ``CONTROL``             RW    bit 0 scrub enable (reset 1), bit 1 clear
                                       all error counts (write 1, reads 0)
0x02     ``THRESHOLD``           RW    bits 7:0, reset 16
0x03     ``STATUS``              RW1C  bit 0 threshold reached, 1 overflow A,
                                       2 overflow B, 3 framing error A, 4
                                       framing error B, 5 ring overrun
0x04     ``DROPPED_A``           R     lines dropped on A
0x05     ``DROPPED_B``           R     lines dropped on B
0x06     ``SCRUB_DROPPED``       R     scrubs dropped
0x07     ``REISSUES``            R     reissues loaded into the ``sch_cmd``
                                       register
0x08     ``POISONED``            R     lines delivered with poison
0x09     ``CORRECTED``           R     corrected demand and retry returns (see
                                       Scrubbing), not scrub returns
0x20+n   ``ERROR_COUNT``         R     n = 20 rank + 10 subchannel + device,
                                       n from 0 to 159, bits 7:0
=======  ======================  ====  =========================================

The counters at 0x04 to 0x09 are 16 bits wide and stay at 65535 once they reach
it. Counters and status bits are written in CK_CORE and change at most once per
cycle. A ring read sees a value from some cycle during the request.
