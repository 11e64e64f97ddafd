..
   ===========================================================================
   block_arbitration.rst  Trial layouts of the top with the new arbitration
   ===========================================================================

=============================================
Top with the arbitration after release 1.0
=============================================

The switch arbitration of the top microarchitecture, sections 2.3 and 3.3,
adds to each column slice a holder, waiting ages, credit-refusal records
and their wakes, and to each grant stage a deferral per VC and a preference
for the last grant's column. The top was laid out five times with it, on
the released tile, to see what the added logic costs in area, routing and
timing. None of the layouts closed, and no sign-off was run on them. The
RTL changed between the trials, as the bench and the models found faults,
and the last RTL (commit da08230) has not been laid out.

1 Runs
======

Each trial was made with ``make block-final`` (or ``make block-grt``) from
a clean checkout of its commit, with the tile built from the same commit,
at 10 threads for the block (4 for P30). The figures are given in the
table below with release 1.0's run R3 beside them. Setup is the flow's own
slow-corner report after the tree, in which ``scan_en`` is left free, so
its worst path runs from ``scan_en`` in every run. The overflow is the
placement-stage global route's total.

======  ========  ===========  ==========  ==========  =============  ============  =====================
Run     Commit    Slice fill   Top cells,  Slice area  Setup after    Overflow      Detailed route
                  in the       synthesis   um2         the tree,
                  north                                WNS / TNS
                  channel
======  ========  ===========  ==========  ==========  =============  ============  =====================
R3      0727db6   0.72         36,519      379.4       -152.3 ps /    36,499        0 violations
                                                       -11.4 ns
P26     b9c5b9f   0.72         49,023      520.5       -140.1 ps /    112,878       18,643 violations at
                                                       -10.9 ns                     iteration 6, stopped
P27     17b7a4f   0.72         45,215      -           -140.5 ps /    105,137       17,667 violations at
                                                       -24.2 ns                     iteration 5, stopped
P28     d3cb01e   0.72         43,530      495.2       -136.1 ps /    110,688       76,667 violations at
                                                       -34.6 ns                     iteration 3, stopped
P29     d3cb01e   0.85         43,530      495.2       -143.1 ps /    57,528        0 violations
                                                       -3.3 ns
P30     d3cb01e   0.92         43,530      495.2       -124.4 ps /    73,675        not run
                                                       -8.8 ns
======  ========  ===========  ==========  ==========  =============  ============  =====================

2 Cause
=======

A slice grew from 379.4 um2 to 495.2 um2 of cells (P28), and its eighth of
the north channel holds about 403 um2 at a fill of 0.72, so the rest went
to the tops of the vertical channels next to it, where the merge stages and
the links already crowd M3, M5 and M7. The router's overflow rose most on
those layers (P28 against R3: M3 36,033 against 10,965 tracks, M5 18,896
against 6,143, M7 20,844 against 4,137). Filling the eighth at 0.85 (P29)
kept most of each slice in the north channel and halved the overflow, and
0.92 (P30) crowded the north channel itself. The fill of 0.85 is now the
flow's setting.

P29 routed without violations, but its ECO stage began at -268.2 ps of
setup with 1,201 failing endpoints and ended at -394.2 ps, on flit paths
into column 7's buffer, and the final report stopped when extraction found
2,274 shapes of one net touching another. The layout is not usable, and its
paths were not read further.

3 Not run
=========

No layout of the last RTL, no clock tree or route report beyond the
flow's own, no sign-off, no views and no hand-off were made. The top's
43,530 cells in synthesis (P28, buffers and ties included) leave less than
a tenth of the sign-off's ceiling of 48,000 logic cells.
