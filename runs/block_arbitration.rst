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

3 Bench over many seeds
=======================

Commit 0e4e6ed adds passed VCs to the grant stage and held tiles, pending
marks and a credit reservation to the slices (top microarchitecture,
sections 2.2, 3.3 and 3.7). The runs below were made on it, and on the
RTL of commit a433c72 for comparison, from the working tree at 10 to 14
processes.

======  =========  =========================================================
Run     Commit     What and result
======  =========  =========================================================
S21     0e4e6ed    ``signoff run --only design,bench``: the twelve runs pass;
                   longest wait 182 cycles (``starved``), 176
                   (``reset_core``); offsets slowest tile 948, mean 954,
                   late tile 981; starved ratio 979; trickle 49 and 73
S22     0e4e6ed    ``--only mutants``: all 29 of 30 caught (96.7%), control
                   17 of 20 (85%), survivors 4 (tile, branch queue reset),
                   91 (a record's reset index), 95 (the seen step) and 109
                   (the reservation); ``--only coverage`` passes
S23     0e4e6ed    Block synthesis and ``--early``: 47,984 cells, 8,768
                   flops, estimate 41 ps short of the clock; lock,
                   constrained, exceptions and sdc pass
S24     0e4e6ed +  ``--only lock,design,bench`` with the bench's new
        bench      reservation check (it fails a hand-made copy with the
                   reservation off: the three-flit packet left after 138
                   of 140 one-flit packets)
S25     f12c079    The same with the trickle case on every column: 12 runs
                   pass, trickle 70 and 89 cycles
S26     f12c079    ``--only mutants``: as S22; survivor 109 still survives,
                   though a copy with the reservation off in column 4's
                   slice alone fails the check
W0      a433c72    The bench over seeds 1 to 24 of ``starved``,
                   ``reset_core``, ``offsets``, ``protocol``,
                   ``contention`` and ``mixed``, with the plusargs of
                   ``scripts/bench_sweep.py``, from a shell loop: 22 and
                   24 of 24 ``starved`` and ``reset_core`` runs over 200
                   cycles (longest 474 and 398); offsets seeds 20 and 24
                   fail (190, 806)
W1      0e4e6ed    ``scripts/bench_sweep.py``, the same runs: 32 of 144 fail.
                   ``starved`` 13 of 24 pass, longest 602; ``reset_core``
                   6 of 24, longest 287; ``offsets`` 21 of 24, slowest draw
                   207; ``protocol``, ``contention`` and ``mixed`` pass
                   (longest 168, 96, 55)
======  =========  =========================================================

Three variants were swept as W0 was, and not committed: the slice change
alone fails 18 ``starved`` and 24 ``reset_core`` runs (longest 371 and
398), with a grant stage that forms its passed VCs in generations 8
and 21 (longest 821 and 335), and with generations that a VC held back by
the passes also joins 6 and 13 (longest 620 and 262) but 8 ``offsets``
runs (slowest draw 183), so none of them was taken. Traced in the bench: the ``starved`` run's
269 cycles on commit a433c72 came from a tile with no credit at column 2
that stayed the oldest waiter for about 80 cycles while the column granted
nothing, and ``reset_core``'s 260 from a tile whose four VCs load one
column, whose turns went to whichever VC it offered at the moment. Both are
changed in 0e4e6ed. The remaining misses are a VC that joins the passed
VCs late and waits for two rounds of its tile's turns, the reservation
holding back one-flit packets while the credit is away, and, in
``offsets``, a tile whose two VCs wait at two columns each held by another
tile's run.

4 Not run
=========

No layout of the last RTL, no clock tree or route report beyond the
flow's own, no sign-off, no views and no hand-off were made. The top's
47,984 cells in synthesis (S23, buffers and ties included) leave 16 cells
below the sign-off's ceiling of 48,000 logic cells.
