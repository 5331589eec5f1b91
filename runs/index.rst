Runs
====

One row per run that reached a stage. Slack is setup at SS in ``func`` with
5% OCV and the uncertainties; before the clock tree the clocks are ideal.
Core area is 320.5 x 145.5 um (46,649 um2) in every run. Utilisation counts
cells, taps and macros after repair; it starts at 62% after the scan swap.

===========================  =========  ========  ========  ==========  ============  ===  =====
Run                          Stage      WNS (ps)  TNS (ns)  Hold (ps)   Overflow      DRC  Util.
===========================  =========  ========  ========  ==========  ============  ===  =====
placed-first, old pin order  placement  n/a       -6.37     n/a         n/a           n/a  n/a
placed-first                 placement  -37.0     -16.6     +11.2 SS    0 (trial GR)  n/a  64%
routed-first                 GDS        +86       0         +2.9 FF     0             28   68%
                                                            -374 shift
placed-exact-readies (last)  placement  -147.3    -17.0     n/a         n/a           n/a  65%
===========================  =========  ========  ========  ==========  ============  ===  =====

Records: ``placed-first.rst``, ``routed-first.rst``, ``placed-exact-readies.rst``.
