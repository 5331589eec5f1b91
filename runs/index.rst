Runs
====

One row per run that reached a stage. Slack is setup at SS in ``func`` with
5% OCV and the uncertainties; before the clock tree the clocks are ideal.
The core was 320.5 x 145.5 um (46,649 um2) up to placed-exact-readies and is
324.8 x 147.7 um (47,963 um2) from the late-select readies on. Utilisation
counts cells, taps and macros after repair; it starts at 62% after the scan
swap.

===========================  =========  ========  ========  ===========  ============  ===  =====
Run                          Stage      WNS (ps)  TNS (ns)  Hold (ps)    Overflow      DRC  Util.
===========================  =========  ========  ========  ===========  ============  ===  =====
placed-first, old pin order  placement  n/a       -6.37     n/a          n/a           n/a  n/a
placed-first                 placement  -37.0     -16.6     +11.2 SS     0 (trial GR)  n/a  64%
routed-first                 GDS        +86       0         +2.9 FF      0             28   68%
                                                            -374 shift
placed-exact-readies         placement  -147.3    -17.0     n/a          n/a           n/a  65%
late-select readies          placement  -17.7     -11.5     n/a          n/a           n/a  64%
routed-second (full1)        GDS        +3.6      0         -75 shift    0             245  69%
routed-third (full2)         GDS        +2.2      0         +3.1 FF      0             1    69%
                                                            -14.1 shift
routed-fourth (whole2)       GDS        +4.3      0         +3.5 FF      0             0    68%
                                                            +0.9 shift
routed-fifth (release)       GDS        +1.7      0         +6.7 FF      0             3    68%
                                                            -10.7 shift
routed-sixth (expH3)         GDS        +0.9      0         +7.9 FF      0             3    68%
                                                            +7.9 shift
routed-seventh (expK)        GDS        +0.9      0         +7.9 FF      0             0    68%
                                                            +7.9 shift
routed-eighth (k3)           GDS        -2.6      -0.003    +0.4 FF      0             0    67%
                                                            -1.1 shift
routed-ninth (n8, release    GDS        +14.3     0         +5.96 FF     0             0    68%
1.2 layout)                                                 both modes
routed-tenth (b5, commit     GDS        +0.5      0         +5.11 FF     0             0    69%
40e7f3e, RTL repairs)                                       both modes
routed-eleventh (c1, flow    GDS        +17.9     0         +5.97 FF     0             0    69%
of commit a6c686e,                                          both modes
reverted)
===========================  =========  ========  ========  ===========  ============  ===  =====

The late-select readies row is the placed stage of routed-second; its worst
path is an RDCLK capture flop with ideal clocks, and CK_CORE meets by 17 ps.
DRC counts the deck's markers in judged rules from routed-second on (the
router's own checker finds none in either run); the three of routed-fifth and
routed-sixth were mended by the DRC ECO of routed-seventh.

Records: ``placed-first.rst``, ``routed-first.rst``, ``placed-exact-readies.rst``,
``routed-second.rst``, ``routed-third.rst``, ``routed-fourth.rst``, with the
report excerpts ``signoff-third.txt``, ``lane-report-third.txt``,
``clock-report-third.txt``, ``signoff-whole1.txt`` (the first whole run, on
the third pass), ``signoff-fourth.txt``, ``lane-report-fourth.txt`` and
``clock-report-fourth.txt``, and for the fifth pass ``routed-fifth.rst`` with
``signoff-fifth.txt``, ``clock-report-fifth.txt``, ``lane-report-fifth.txt``
and ``views-check-fifth.txt``; for the sixth pass ``routed-sixth.rst`` with
``signoff-sixth.txt`` (sign-off checks by group, not a whole run) and
``clock-report-sixth.txt``; for the seventh pass ``routed-seventh.rst`` (the
DRC ECO) and ``views-seventh.rst`` (the abstract writer's missed paths), with
the whole run's excerpt ``signoff-seventh.txt`` and the release-bar run's ``signoff-release-1.1.txt``. ``signoff.csv`` holds the figures of the
record run on the layout that the flow builds (build b5 of the tenth pass;
the eleventh pass's run on c1 was put back). The fifth pass's trials (expA to expG) are
in its record, not in this table. The eighth pass (``routed-eighth.rst``)
lists its trial builds c1 to k3 in its record; its row is k3, the layout of
commit 008a420 (picture ``layout-eighth-k3.png``), with sign-off's slack (``--only slack``) and DRC (``--only
drc``), and the flow's utilisation. The ninth pass (``routed-ninth.rst``)
lists trials n1 to n10; its row is n8, the layout of commit ee6beee and of
release 1.2, with sign-off's slack, DRC and the flow's utilisation. The tenth pass
(``routed-tenth.rst``) lays out the RTL repairs of commit 40e7f3e; its row is
b5, with the whole run's slack and DRC (excerpt ``signoff-tenth.txt``) and
the reports ``cell-report-tenth-b5.txt``, ``clock-report-tenth.txt``,
``lane-report-tenth.txt``, ``views-check-tenth.txt`` and the picture
``layout-tenth-b5.png``. The eleventh pass (``routed-eleventh.rst``) balanced
the CK_CORE tree's west branch by a routed ECO and made shift-mode hold from
the inputs into D pins false; its row is c1, with the whole run's slack and
DRC (excerpt ``signoff-eleventh.txt``: SIGNOFF FAIL on ``constrained`` and
``clocks``, so both changes were reverted and b5 stays the layout), the reports
``cell-report-eleventh-c1.txt``, ``clock-report-eleventh.txt``,
``lane-report-eleventh.txt``, ``views-check-eleventh.txt`` and the picture
``layout-eleventh-c1.png``. Its three trials of the feed on b5's routes are
in its record, not in this table.
