Placement after the exact read readies
======================================

The RTL that makes the read readies exact (3.718 and 3.717 cycles per line in
the bench workload) moved the worst placed path. The flow ran through
detailed placement into ``build/exact`` on commit "Take late pops and frees
off the ready compares".

=========================================  ========  ==========  =========
RTL                                        WNS (ps)  TNS (ns)    Cells
=========================================  ========  ==========  =========
exact readies, first cut (CI trial)        -112.7    -17.8       81,224
pops and frees picked late                 -82.7     -15.8
re-encode split over two cycles            -147.3    -17.0       82,607
=========================================  ========  ==========  =========

The first cut's worst path ran from the decoder's valid through the command
queue's count adder into ``rd_ready``. With the sums and compares taken from
registers, that path closed and the error tracker's check-symbol re-encode
(eight XOR levels behind a heavily loaded buffer register, -83 ps) became
the worst. Summing each half of the lanes in its own registered stage removed
it. The worst path is now from the scheduler's read inputs (333 ps input
delay) through the push decode and its fan-out buffer tree to ``rd_ready``
of the other subchannel, -147 ps. The fix is a local copy of the push decode
for the readies, so that the selects reach them without the buffer tree.
Synthesis moves such paths by up to about 40 ps between netlists.

The falling-edge capture flops read -18 to -27 ps here with ideal clocks; the
routed run shows them passing by 143 ps once the RDCLK trees are in.
