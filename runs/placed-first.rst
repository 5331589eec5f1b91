First placed run
================

The first flow run on the full RTL at eight decoder slices, 666 ps, through
detailed placement with four threads. It took 41 s in all.

Results
-------

==========================  ============================================
Item                        Figure
==========================  ============================================
Synthesized                 77,420 cells, 29,147 registers, 26,181 um2
                            (13,001 um2 of it macros)
Cells after the scan swap   15,922 um2
Core                        320.544 x 145.530 um (2.2:1)
Starting utilisation        62.0%
After repair                64%, with 802 input and 1,334 output port
                            buffers and 1,037 repair buffers
Scan chains                 CK_CORE 23 (about 967 flops each), RDCLK_A 4
                            (839), RDCLK_B 4 (839), RING_CLK 1 (149)
Setup, func, SS             WNS -37.0 ps, TNS -16.6 ns
Hold, func, SS              +11.2 ps
Global route (trial)        no overflow, 26% usage
==========================  ============================================

Failing endpoints were 22 in CK_CORE (-0.30 ns in all) and 330 in each RDCLK
domain (-7.9 and -8.5 ns).

Cause and fix
-------------

The first pin order put the scheduler command pins at the south end of the west
edge, so the ``sch_cmd`` output registers sat about 220 um from their pins. We
moved the command and read pins level with the tracker and the command queues.
Failing CK_CORE endpoints fell from 223 to 117 and their TNS from -6.37 ns to
-1.31 ns. A later RTL drop gave the figures above.

The RDCLK failures are the falling-edge capture flops, -18 to -28 ps. They are
timed with ideal clocks here. The plan puts about 300 ps of RDCLK tree delay in
front of them, which moves the capture point into the middle of the data eye,
so they are expected to pass after the clock tree. That is not yet checked.

The worst CK_CORE paths are ``u_staging_b`` ready slot to ``u_staging_a``
available slots (-37 ps) and the error tracker's check-symbol re-encode
(-36 ps, about 12 XOR levels). Both are RTL work.

Not checked
-----------

Clock tree, routing, hold at FF, shift mode, IR drop and DRC were not run.
