Runs
====

One row per run that reached a stage. Slack is setup at SS in ``func`` with
5% OCV and the uncertainties; before the clock tree the clocks are ideal.
Area is the core area.

==========================  ===========  ========  =========  ========  ========  =====  ================
Run                         Stage        WNS (ps)  TNS (ns)   Hold      Overflow  DRC    Core (um2)
==========================  ===========  ========  =========  ========  ========  =====  ================
placed-first (old pins)     placement    not kept  -6.37 core  n/a      n/a       n/a    46,649
placed-first                placement    -37.0     -16.6      +11.2     0 (GR)    n/a    46,649
==========================  ===========  ========  =========  ========  ========  =====  ================

Records: ``placed-first.rst``.
