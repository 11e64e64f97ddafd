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
RTL changed between the trials, as the bench and the models found faults.
The RTL of commit 2e1083b, after the mend of four faults, was laid out in
run R5 and did not route either (section 5).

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

4 Mend of four faults
=====================

Four faults were found with directed traffic that the twelve bench runs do
not send: a tile locked out of step when every tile starts the virus
traffic together with the reset route tables, a three-flit packet starved
for good by credit trickled one flit at a time or by a column whose
``col_ready`` is high one cycle in 20, and a VC whose credit is withheld
slowing the other VCs of its tile through the branch queue. Each input is a
case of ``make bench-faults`` (verification plan, section 2.11), and each
failed on commit ee9d045 (run K1).

The causes, as traced in the bench. A tile whose two VCs head for two
columns offered to each at half rate, so each column's train of tiles in
step took the other decision cycles, and the occasional grant cleared the
tile's age before rule 2 served it. A held tile waiting for credit is no
waiter, so the column was not tight when the credit came and the
reservation, which acted only while the column was tight, had lapsed; the
wake then also cleared the refusal record. One-flit waiters tied with the
three-flit one at the saturated age, and round robin among the oldest
eligible waiters granted them every freed place. In the tile, the four
ungranted requests of a starved VC held the branch queue's shared entries.

The variants below were built on a copy of the bench with the reset route
tables and a trace of offers and grants, outside the repository, and
judged by the lock-step cases, the twelve sign-off runs and, for some,
``make bench-sweep``'s starved, reset_core and offsets runs. The figures are
the slowest tile over cycles 1,000 to 12,000 of the traced copy.

======  ===================================================  ===============================
Run     Change from commit ee9d045                           Result
======  ===================================================  ===============================
V1      Slice: reservation without tightness, lock for       Lock-out kept (191 to 510 in 5
        room. Grant stage unchanged                          of 19 starts); ``reset_core``
                                                             seed 8 176; sweep 34 of 144 fail
V2      V1 and the next column preferred, up to 7 passes     No lock-out below 710; sweep 37
        over the VC whose turn it is                         of 144, ``reset_core`` 0 of 24
V3      V2 with passes beyond the first only while granted   As V2; ``reset_core`` seed 8
                                                             216, over the limit
V4      V3 with 3 passes                                     Seed 8 204, over the limit
V5      V4 and the holder's turn extended to its pending     Seed 8 193; slow column back to
        VCs                                                  1 packet (the holder took every
                                                             freed place)
V6      V5, the extension stopped while a waiter is locked   Twelve sign-off runs pass; the
        (commit 999bfd9)                                     named fault cases pass
======  ===================================================  ===============================

Variants with one target instead of the oldest waiters, a turn that kept
the holder across a tight grant, or tight steps one lower failed the wait
limit in the lock-step and reset runs or formed the train more slowly, and
were not taken.

The cases on the committed RTL (commits d4565f5 and 999bfd9) were run as
``make bench-faults`` (run K2, 90 s of simulation): 26 of the 28 runs
pass. The tables below give the cases' figures before and after, and the
sweep of the sign-off configuration's arbitration runs over seeds 1 to 24
(run W2, ``scripts/bench_sweep.py`` on a bench built outside sign-off from
the same files, at 4 processes).

=========================================  ===================  ===================
Case (pass figure)                         K1, commit ee9d045   K2, commit 2e1083b
=========================================  ===================  ===================
Lock-step, start 1 (990 once settled)      206                  990
Lock-step, start 15                        989                  990
Lock-step, starts 0 and 2                  not run              982 and 982, missed
Tile 7 a cycle late, VCs 3 and 0 (900)     866                  974
Start offsets, 16 draws (900 each)         one at 193           974 or more
Trickled credit, 1 in 50 and 1 in 30       1 and 1 packets      80 and 96 packets
(40 packets)
Slow column, 1 in 20 (20 packets)          1                    63
Slow column, 1 in 50 (8 packets)           0                    49
Block, VC 1 beside starved VC 0 (950)      470                  999
Tile at depth 5, four pairs (950 each)     0 to 440             1000
=========================================  ===================  ===================

==============  =========================  =========================
Runs of seeds   W1, commit 0e4e6ed         W2, commit 2e1083b
1 to 24
==============  =========================  =========================
``starved``     13 pass, longest 602       22 pass, longest 231
``reset_core``  6 pass, longest 287        14 pass, longest 276
``offsets``     21 pass, slowest draw 207  22 pass, slowest draws
                                           418 and 821
Other three     72 pass                    72 pass
All             32 of 144 fail             14 of 144 fail
==============  =========================  =========================

The mutant check of CI on commit 2e1083b left control mutant 93, which
holds column 7's reservation owner test at 0. The ``credit_sparse`` case
of ``protocol`` was added for it and seen to fail a copy of the RTL with
that test at 0 in every slice. The runs on the working tree with the case
are given in the table below.

======  ==========================================  ===========================
Run     What                                        Result
======  ==========================================  ===========================
S27     ``signoff run --only lock,design,bench``    12 runs pass; protocol
                                                    ``sparse_behind_packets``
                                                    12 (limit 14)
S28     ``--only mutants``                          27 of 30, control 17 of 20;
                                                    survivors 1, 3, 29, 91, 96
                                                    and 105
S29     ``--only coverage``                         lines 99.6%, branches 98.4%
======  ==========================================  ===========================

5 Layout of the mended RTL
==========================

Run R5 ran ``make signoff RUN=R5`` from a clean clone of commit 2e1083b
with an empty ``build/``, at the recorded thread counts. The tile was laid
out and signed off (``runs/signoff_r5.rst``). The top synthesized to
50,051 cells, 8,912 of them registers, with the timing estimate 56 ps short
of the clock, and sign-off's size check, run on that netlist alone, counts
48,962 with buffers and ties aside against its limit of 48,000; after the clock tree its setup was -127.9 ps (TNS -47.9 ns,
the flow's report with ``scan_en`` free) and hold +0.8 ps, and global
route left 110,603 tracks of overflow on 82,168 gcell edges (R3: 36,499).
Detailed route was stopped by hand at iteration 4 with 79,818 violations,
since at that overflow it could not converge, so the block has no routed
layout and its sign-off could not judge one. The cause is the one of P26
to P30: the slices' logic does not fit their eighths of the north channel,
and the top's cell count is now also above the sign-off's limit. A trial of the RTL before the pending-VC turns (P31), made with
``make tile-final tile-views block-final`` in a separate checkout at 6
threads, gave 49,685 cells, setup -178.3 ps after the tree and 87,985
tracks of overflow, and its detailed route stopped on unrouted nets. Its
tile was built from the RTL of commit ee9d045.

6 Where the area and the congestion go
======================================

The runs below look for the part of the arbitration that keeps the top
from routing. They were made on commit 97012eb, whose RTL is that of run
R5, with the tile of the same commit.

======  ============================================================  =====================================
Run     What                                                          Result
======  ============================================================  =====================================
A1      Synthesis of the top with the tile as a black box (the        Top 51,649 cells, 8,912 registers,
        block's synthesis script at 2 threads), on this commit and    6,783 um2 (release 1.0: 35,745, 6,952,
        on release 1.0; and of one column slice with its column       4,976 um2). Slice and buffer alone
        buffer alone at a 1 ns clock, on the RTL and on variants      515.4 um2, 666 registers (release
        of it                                                         1.0: 350.7 um2, 461)
P32     ``make block-congestion`` at 10 threads (global route of      129,159 tracks over on 87,173 gcell
        the placed top before the clock tree)                         edges, 52.0% of the die above 100%,
                                                                      WNS -511.4 ps, TNS -243.4 ns
P33     P32 with the slices filling their eighths of the north        93,841 tracks on 66,336 edges, 43.2%,
        channel to 0.99 instead of 0.85 (``slice_fill`` in            WNS -388.2 ps, TNS -114.5 ns
        ``flow/block/placement.tcl``), so that 8 um2 of each slice
        instead of 87 um2 go to the vertical channels, at 8 threads
======  ============================================================  =====================================

The area that grew since release 1.0 is in the column slices. The table
below gives each unit's cells as the block's synthesis groups them (A1).

=================  ========  ===============  ===============  =================
Unit               Count     Area, um2        Area, um2        Registers of one
                             (release 1.0)    (this commit)    (release 1.0, now)
=================  ========  ===============  ===============  =================
Column slice       8         280.8 each       467.5 each       272, 481
Column buffer      8         66.4 each        66.7 each        -
Grant stages       8         619.3 in all     834.9 in all     -
Switch registers   1         260.3            355.9            -
Merge stages       32        607.2 in all     607.2 in all     0
Route queues       8         494.7 in all     495.1 in all     -
=================  ========  ===============  ===============  =================

A slice's 209 new registers (holder, ages, waiting and seen marks, the
pending VCs, the refusal records and their wakes, the reservation, the lock,
the deferral and wake outputs) and their load logic make up most of its
growth. Variants of the slice alone (A1) showed no saving that keeps its
registers and function: forming the credit counts' change once for all 32
counts gave 514.8 um2, a read and write of only the two counts that
change gave 526.7 um2 and 11 ps less slack, and synthesis for area gave
515.3 um2. Holding the ages, the refusal records or the pending and
refused marks constant saved only 4.1, 4.5 and 12.6 um2 of logic, while the
credit counts' change logic alone is 71.3 um2 (it was there in release 1.0
too). Taking the column output register out of the slice saved 35.4 um2.

Placement (P32) gives each slice 563.3 um2 of cells with scan flops, and
its eighth of the north channel holds 476.7 um2 at the fill of 0.85, so
87 um2 of each slice go to the north ends of the vertical channels. There
they shorten the bands of the odd columns' merge stages. In the global
route of P32 and P33 the overflow lies in the two middle vertical channels
over their whole height, in both rows. In P33, of the nets over capacity in
the channel between tile columns 1 and 2, 47% are nets of the merge stages
and their buffers, 10% tile pin nets and 9% slice nets (48%, 7% and 6%
between tile columns 2 and 3). The worst paths at global route are the
offers from the grant stages to the slices' offer registers (-388.2 ps in
P33, -463.2 ps in P32), which cross the die from the central channel to
the north channel after the grant stage's column preference and passes,
and column 7's output register from its store (-511.4 ps in P32).

The table below sets these against the placement-stage routes of earlier
trials.

======  ================  ==========  ==============  ===================
Run     RTL               Slice um2,  Overflow at     Result
                          placed      placement
======  ================  ==========  ==============  ===================
R3      release 1.0       379.4       36,499          routed
P29     commit d3cb01e    495.2       57,528          routed, timing
                                                      missed
P33     commit 97012eb    563.3       93,841          not routed
P32     commit 97012eb    563.3       129,159         not routed
======  ================  ==========  ==============  ===================

The congestion maps are ``runs/images/block_congestion_p32.png`` and
``block_congestion_p33.png``, drawn by ``flow/block/congestion_map.py``.

Keeping the slices in the north channel (P33) takes a quarter of the
overflow away, and the rest comes with the larger slices themselves, the
grant stages' added wires (deferrals and wakes from every slice to every
grant stage) and the longer offer paths. Closing the top therefore needs
a slice about 15% smaller than P33's, near P29's 495 um2, and offers that
leave the grant stage with less logic before the long wire. Neither can be
had from the same registers and rules, so it is a change of the top
microarchitecture, sections 2 and 3, with a review of its own.

7 Output register beside the store
==================================

The column output register and the place tags took about 70 um2 of each
slice, and the store's read path to the register in the north channel was
the worst path of P32. The runs below move them out of the slice, on the
RTL of commit 97012eb otherwise, with the tile of that commit.

======  ===========================================================  ==================================
Run     What                                                         Result
======  ===========================================================  ==================================
P34     Trial, not a design: the register and tags removed, so       Top 48,934 cells; slice 497.1 um2;
        ``col_*`` come from the store without a register, slice      overflow 51,473 tracks at
        fill 0.90 (``make block-congestion`` at 6 threads)           placement
P35     Commit caf2d66: register and tags in ``mcr_column_output``,  Top 50,059 cells; slice 484.7 um2,
        placed beside the store in the central channel, slice fill   unit 78.6 um2; overflow 82,212
        0.85 (10 threads)                                            tracks, WNS -301.4 ps
P36     P35 at slice fill 0.95                                       Overflow 83,490 tracks
P37     P35 through the clock tree, global and detailed route        Setup -93.2 ps after the tree
        (``make block-route``, 10 threads)                           (TNS -15.3 ns, from ``scan_en``),
                                                                     hold +15.3 and +1.2 ps, overflow
                                                                     78,004 tracks (R5: 110,603);
                                                                     every net routed, 5,128
                                                                     violations left when the router
                                                                     stopped at iteration 7 on slow
                                                                     progress
P38     P37 at slice fill 0.78, to global route (7 threads)          Overflow 84,988 tracks, setup
                                                                     -108.9 ps, TNS -2.9 ns
P39     P38 with the north edge's pins on M5 and M7 only (7          Overflow 79,382 tracks
        threads)
P40     P37 with the pins of P39 (10 threads)                        Overflow 81,934 tracks; 5,322
                                                                     violations and unrouted nets
P41     P40 with the global route's capacity on M2 and M4 cut to     8,669 violations
        a quarter and a half over the north channel (a
        ``PRE_GLOBAL_ROUTE_TCL`` hook)
P42     P37 made again from commit caf2d66 (the same figures to      Setup -123.3 ps before the ECO and
        detailed route) and taken through the ECO stage (``make      -64.6 ps after it, hold +1.0 ps;
        block-final``, 10 threads)                                   4,294 violations; the final report
                                                                     stopped when extraction found
                                                                     1,544 shapes touching another net
======  ===========================================================  ==================================

The congestion map of P35 is ``runs/images/block_congestion_p35.png``.
With the unit beside the store the slice fits its eighth but for 8 um2, and
filling the eighth to 0.95 (P36) gains nothing more. Of P37's 5,128
violations, 3,639 lie in the north channel, 2,137 of them on M2 and 1,050
on M4, between the slices' own nets (end-of-line and keep-out spacing and
shorts), and most of the rest in the two middle vertical channels of the
upper row. A lower slice fill (P38) raised the overflow, and neither pins
off M3 (P39, P40) nor less global-route capacity on M2 and M4 over the
north channel (P41) cut the violations, so none of them was kept. The
slices' logic is too dense for the north channel: P29's slices, which
routed there at the same fill, held about 60 um2 less logic. The changes
of P39 to P41 were made on a branch (commit 90d46a3), and the store that
holds the register and tags in the tile, with its tile bench checks, on
another (commit bea1f05). Neither branch is held in this repository, so
those changes cannot be rebuilt from it. On P42's
routed database the ECO began 123.3 ps short of the clock with 1,800
failing endpoints, the worst an offer into slice 0's offer registers, and
left 64.6 ps; with the shorts left by detailed route no parasitics can be
extracted, so the layout has no final report, views or sign-off. The worst path at
placement is again an offer into a slice's offer register (-301.4 ps),
then the register's data from the store (-236.4 ps). The block bench, built
from commit caf2d66, gives the figures of run S27 in all twelve runs. P34
shows what taking the register into the tile would give at placement, but
that adds 176 flops to each tile, whose core chains would then hold 6,659
flops against 11 chains of 600, so it would need a thirteenth chain at
every tile and new block scan ports, and it was not taken.

8 Branch queue at BRANCH_DEPTH 5
================================

The tile case ``vc_withheld_after_grant`` of ``make bench-faults`` holds a
VC's grants after its first branch, or its first three, in the middle of its
broadcast. Run K3 ran ``scripts/bench_faults.py`` at 4 processes on benches
built from commit 97012eb with the case added: 27 of the 30 runs pass. The
case gives 1000 per mille on every pair at depth 8, and at depth 5 VC 1
beside VC 0 sends 990 flits in 2,000 cycles against 1,930 alone, 512 per
mille. The held VC keeps two ungranted requests, so VC 1 is left one shared
entry and requests one branch every 6 cycles. Lock-step starts 0 and 2 give
982 as in K2. Run K4, ``make bench-faults`` on commit 3c1bae3 with the
column output unit and the new ``protocol`` cases, gave the same 30
figures: 27 runs pass, and the sixteen start-offset draws give 955 or more
(seed 6), where the record of K2 gives 974 or more.

Two mends of the split engine were tried at depth 5 and not taken. The
figures are the tile's ``vc_withheld`` run on a depth-5 bench built from a
copy of the RTL. At depth 8 neither changes the synthesized tile, whose
netlist stayed equal to commit 97012eb's byte for byte.

======  ======================================================  ===============================
Run     Change at ``BRANCH_DEPTH`` 5                             Result
======  ======================================================  ===============================
Q1      A minimal VC never has a second ungranted request        VC 1 alone sends 990 flits in
                                                                 2,000 cycles (1,930 before)
Q2      A grant no longer allows a minimal VC's second           VC 1 beside a held VC 0 or VC 2
        ungranted request, only being alone does                 keeps 512 per mille
======  ======================================================  ===============================

With three shared entries a VC needs two of them to keep its rate, and a
VC that loses its credit keeps every entry it has taken. Isolation at depth
5 therefore needs a VC's ungranted entries to be given back, which would
withdraw requests from the top's grant stage, and this was not tried.

9 Credit reservation and common starts
======================================

Run K5 is ``make bench-faults`` on commit 4c2def1, whose RTL is that of
commit 2b15dbf, with the hot-spot, stopped-column, whole-packet and
every-common-start cases added (Brezice-MCR verification plan, section
2.11). In three of twelve hot-spot draws and in the stopped column and one
of its eight draws every tile that needs the port stops for good with every
credit home. The reservation passed from an owner refused while it had the
credit, for room, by ``strict`` or by another tile's turn, to a tile that was
already deferred, and the old owner's next offer was then refused by the new
reservation with ``defer``. No return could wake either. The protocol model
had the same state as row 16 of its counterexamples.

The owner now keeps the reservation until it is granted on the reserved
port and VC, and an offer of the owner that has the credit and is refused
locks it (top microarchitecture, section 3.3). The lock is obeyed whether or
not the column is tight and stops the holder after its turn. A refusal by
the reservation is thus always followed by the owner's grant, whose credits
return and wake the refused tile. The same change ends the holder's turn
once the VCs that were pending at its start are served: a refusal of the
holder past its turn marks no VC pending. Run K6 is
``scripts/bench_faults.py`` at 10 processes on a block bench built outside
sign-off from the RTL of this change and on the tile benches of K5, whose
tile RTL is unchanged. The figures are given in the table below.

===============================  ===================================  ===================================
Case (pass figure)               K5, commit 4c2def1                   K6, this change
===============================  ===================================  ===================================
Hot spot, 12 draws (no stop)     seeds 99, 263 and 295 stop           none stops, 3,367 to 3,470 packets
Stopped column (each tile 1)     tiles 2 and 5 deliver 0, 4 left      296 packets of each, none left
Stopped column, 8 draws          seed 5 stops                         249 to 298 of each tile, none left
Common starts, senders that      12 of 24 below 2,967                 16 of 24 below 2,967 (2,896 to
finish a packet (2,967 flits)                                         2,944)
Common starts, alternating       19 of 24 below 2,967                 20 of 24 below 2,967 (2,920 and
senders                                                               2,944)
Tile 7 late, VCs 3 and 0 (900)   974                                  990
Start offsets, 16 draws (900)    955 or more                          955 or more
Trickled credit, 1 in 50 and     80 and 96 packets                    80 and 96 packets
1 in 30 (40)
Slow column, 1 in 20 and 1 in    63 and 49 packets                    63 and 49 packets
50 (20 and 8)
Depth 5, VC beside a VC held     512 per mille                        512 per mille
after grants or never granted
(950)
===============================  ===================================  ===================================

The sign-off bench runs of the block (``make bench-block``, run S31) pass
on this RTL with the figures of run S27: 990 in step, 981 with tile 7
late, 958 and mean 964 from start offsets, 979 beside a starved VC. The
mutant check (``make mutants-block``, run S32, 870 s at 6 processes)
catches 29 of 30 mutants and 19 of 20 control mutants, with survivors 3 and
93 as in S30.

In a common start the tiles form a train in which each tile follows
another from column to column and takes over each column when the other's
run of sixteen three-flit branches there ends. Traces of the column buses
show that each tile's grants stay in the phase, modulo 3 cycles, of its own
offers, and a take-over costs the difference of the two phases: with start
5 on commit 2b15dbf the eight take-overs of a rotation lose 2, 0, 2, 1, 1,
2, 2 and 0 cycles, so a rotation takes 394 cycles for 384 flits of each
tile (974 per mille), against 388 from the starts that reach 990. Trial Q4
gave the grant stages a common offer phase of three cycles after a refusal
without ``defer`` and let a VC whose only offer in flight was refused offer
its head again at once. Every one of the 48 common starts then gave 2,968
flits, and tile 7 late and the offset draws passed. But the sweep of
``make bench-sweep`` on that RTL failed 33 of 144 runs, with waits of up
to 1,773 cycles in ``starved`` and 308 in ``reset_core``, and two of the
sign-off bench runs missed the wait limit (``reset_core`` seed 8 at 204
cycles, ``protocol`` seed 11 at 235). The immediate retry alone gave waits
of 1,860 cycles. The trial is kept as ``runs/patches/offer_phase_trial.patch``
against ``rtl/top/mcr_grant_stage.v`` and was not taken. Trial Q5 kept
both rules for refused three-flit offers alone, with a length bit carried
through the offer records. The packet senders' 24 starts then gave 2,968,
but starts 5 to 7 of the alternating senders gave 2,928, and in
``slow_column`` a one-flit tile delivered nothing in one window of 2,000
cycles, so it was not taken either.

Run H1 ran the hot-spot case on the bench of K6 for seeds 1 to 400 at 3
processes: every run delivers all its packets, where the bench of K5 stopped
in seeds 99, 263 and 295.

Trial Q6 woke every tile whose record holds the reserved port and VC when
the owner is granted there, so that a tile deferred by the reservation does
not wait for the next return. The sweep of W3 on its bench failed 8 of 144
runs, with the longest ``starved`` wait at 205 cycles against 248, and
``reset_core`` unchanged (19 pass, longest 271). It adds a compare of 5 bits
for each tile in every slice and does not meet the limit, so it was not
taken.

From the starts that reach 990 the slowest tile sends 2,968 flits in every
window of 3,000 cycles from 4,000 to 9,300 bench cycles
(``scripts/lockstep_windows.py`` on the column traces of starts 0 and 3
with senders that finish a packet and start 10 with alternating senders,
run K6's bench). This is the figure that interface specification 6.3 now
gives.

Run W3 is ``scripts/bench_sweep.py`` at 5 processes on the bench of K6. Its
figures are given in the table below with W2 and with run W3a, the same
sweep on a bench built from this change without the end of the holder's
turn, which was not committed.

==============  =========================  =========================  =========================
Runs of seeds   W2, commit 2e1083b         W3a, reservation only      W3, this change
1 to 24
==============  =========================  =========================  =========================
``starved``     22 pass, longest 231       22 pass, longest 236       21 pass, longest 248
``reset_core``  14 pass, longest 276       14 pass, longest 276       19 pass, longest 271
``offsets``     22 pass, slowest draws     22 pass, slowest draw 418  23 pass, slowest draw 418
                418 and 821
Other three     72 pass                    72 pass                    72 pass
All             14 of 144 fail             14 of 144 fail             9 of 144 fail
==============  =========================  =========================  =========================

10 Branch queue at BRANCH_DEPTH 5, again
========================================

Trial Q3 (commits 34b07e4 and ce4060b, reverted in 9d6dad1) let a minimal
VC at depth 5 keep a second ungranted request only while it is alone, or
while it was granted in the last 31 cycles and the other minimal VC was
not. The tile cases at depth 5 went from 512 to 1000 per mille, and the
tile's netlist at depth 8 stayed the same byte for byte. On a block bench
with the tile at depth 5 it cost lock-step start 1 (990 to 982), tile 7
late (981 to 932) and the block's ``vc_withheld`` (291 to 95 per mille), so
it was reverted. With three shared entries a VC needs two entries and two
ungranted requests for its rate, and a lone VC must raise its second
request before its first grant to send a broadcast to k ports in 3k
cycles. A VC that then starves keeps both entries, and an entry cannot be
given back: the next grant can come one cycle after the older one, while a
branch split again is ready only 4 cycles later. The miss stays listed.

11 Not run
==========

Run A2 synthesized the top of this change with the tile as a black box
(``make block-synth``): 50,453 cells, 49,356 with buffers and ties aside, 394
more than commit caf2d66 (P35), and a worst slack of -206.2 ps at
synthesis. Run P43 placed it (``make block-congestion`` at 6 threads in a
clean worktree of commit 16cc408, with the tile views of R5): the global
route at placement overflows 81,242 tracks on 59,798 gcell edges against
P35's 82,212, and the worst setup path, again an offer into slice 0's offer
register, misses by 265.4 ps (P35: 301.4 ps). The overflow lies where P35's
did, in the vertical channels beside the tiles and along the north edge
(``runs/images/block_congestion_p43.png``). P43 was not taken further, since
P37 left 5,128 violations from the same placement figures, so there is no
block sign-off, views or hand-off of this RTL.

12 Output register in the tile and the slices spread
====================================================

The top of section 11 overflowed at placement because the column slices
filled their eighths of the north channel to 0.85 and the output register
units crowded the central channel. The trials below were placed with
``make block-congestion`` in worktrees of commit 5d6db99, with the tile
views of run R5, at the thread counts given.

======  =============================================================  ====================================
Run     What                                                           Result at placement
======  =============================================================  ====================================
P43     Commit 5d6db99 as it stands (6 threads, section 11)            81,242 tracks, setup -265.4 ps
P47     Trial, not a design: the output register and tags taken out    69,251 tracks; ``col_data`` straight
        of the top, so ``col_*`` come from the store's multiplexer      from the store, -575 ps
        (6 threads)
P48     Slices 0 and 1 in the west vertical channel, slices 2 to 7     74,222 tracks
        over the north channel in sixths, the register kept (6
        threads)
P49     P47 and P48 together (6 threads; again at 4 threads)           44,654 and 42,239 tracks; worst
                                                                       register path an offer into slice
                                                                       1, -493.0 ps
======  =============================================================  ====================================

In P49 the slices fill their boxes to 0.47 to 0.71, against 0.84 in their
eighths. Of the overflow that the global route lists, the two middle
vertical channels hold about half, mostly the wires from the switch input
registers to the merge stages (44% of those channels' overflow in P47),
the links and the branch buses. The worst path of P49 spent about 810 ps
in the grant stage before its offer left it: after the round-robin choice
came the adder of the encoded VC, the entry multiplexer and the column
decode. Commit 9eca72f forms the offer instead from a one-hot choice and a
column decoded for each VC; yosys ``equiv_make``, ``equiv_simple`` and
``equiv_induct`` proved the module equal to the previous one (713
equivalence cells), and a copy with one term of the round robin dropped
left 36 unproven.

Commit 814d3e7 took the register and its tags into the tile's column store
(tile microarchitecture, section 9) and the slices into the boxes of P48.
The tile gained 176 flops, which took it over 11 core chains of 600, so it
has 13 chains now, and the block's scan bits moved (interface
specification, section 5).

======  =============================================================  ====================================
Run     What                                                           Result
======  =============================================================  ====================================
T6a     ``make tile-final`` at the placement density of 0.66 (8        Global route 329,494 um, 4,329
        threads)                                                       tracks over; detailed routing left
                                                                       623 violations at the north-east
                                                                       corner of the split engine's region
T6      The same at 0.62 (commit 35eb431; 6 and 10 threads gave the    262,027 um, 92 tracks over;
        same layout)                                                   0 violations; setup +16.1 ps
T6b     The same at 0.58 (6 threads)                                   331,505 um; 0 violations
P50     Commit 35eb431 placed with views written from T6a's global     65,575 tracks; setup -341.3 ps
        route (4 threads)
P51     P50 with the merge bands in the half of each row nearest the   73,623 tracks
        central channel (4 threads)
P52     The same in a third                                            Stopped: a band was 1 um2 short
======  =============================================================  ====================================

The overflow of P50 lies where P49's did, in the two middle vertical
channels over both rows and along the north edge
(``runs/images/block_congestion_p50.png``, drawn by
``flow/block/congestion_map.py``), and drawing the merge bands together
(P51) did not lower it, so the bands stay as they were.

Run S33 was ``signoff run signoff/mcr_tile.toml -j 5`` on layout T6 (38
minutes). It passed 27 checks and failed only the record, whose figures the
register and tags moved: power 7.95 against 7.01 mW, setup slack +22.4
against +57.9 ps, 28,254 against 27,522 timed endpoints and 3,886 against
3,884 excepted ones. Run S34 repeated it with ``--record``, which renewed the
tile's rows in ``runs/signoff.csv``::

    SIGNOFF PASS mcr_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

Its main figures are given in the table below.

=========================  ==============================================
Figure                     S34, layout T6
=========================  ==============================================
Setup, slow corner         +22.4 ps, ``fifo_load`` into the output
                           register's clock gate
Hold                       +8.7 ps
Cells                      18,792 synthesized, 22,276 placed, 4,313.7 um²
                           (64.5% of the core)
Flops                      6,815
Drop at the virus power    0.68% VDD, 0.74% VSS (limit 0.8%)
Power, virus               7.95 mW
Coverage                   98.4% of lines, 97.8% of branches
Mutants                    30 of 30, control 19 of 20
Port skew, ``clk``         9.9 ps at the slow corner (limit 50 ps)
=========================  ==============================================

``make tile-m6-share`` on T6 gives 82.1%, as on T5.

Run P44 was ``make block-final BLOCK_THREADS=10`` on commit 35eb431 with
the tile views of T6. Its figures are given in the table below with those
of P37, the last top of this arbitration that reached detailed routing.

=============================  ==================  ==================
Figure                         P37, commit         P44, commit
                               caf2d66             35eb431
=============================  ==================  ==================
Top cells in synthesis         50,059              50,626
Without buffers, ties, tiles   48,970              48,448
Global route overflow          78,004 tracks       63,879 tracks
Setup after the tree, slow     -93.2 ps            -107.2 ps
                               (TNS -15.3 ns)      (TNS -9.0 ns)
Hold after the tree, fast      +1.2 ps             +2.6 ps
Detailed route                 5,128 violations,   9 violations after
                               stopped at          17 rounds
                               iteration 7
ECO, setup before and after    -123.3 to -64.6 ps  -145.9 to -108.1 ps
                               (P42)               (TNS -33.0 ns)
Violations after the ECO       4,294 (P42)         3 shorts on M6
=============================  ==================  ==================

The last violations of P44 lie at the west edge of tile 3, 3 to 28 um from
the south edge, on M6 just over the tile: the wires from the switch input
registers of tiles 2 and 6 to the merge bands of columns 0, 2, 4 and 6 in
the channel west of the tile, and column 6's chain from that channel to
the next, cross there with the links that enter tile 3's west pins. The
flow's final report stopped when extraction found the 6 nets of the 3
shorts touching each other, so P44 has no final DEF, views or sign-off.
A script run on P44's ECO result outside the flow, and not committed, took
up the wires of the nets of every violation and of every net within 1 um of
one and routed them again: the count fell to 2 and rose again, between 2
and 88 over three rounds, so that spot does not route as placed.

After the ECO 1,144 endpoints miss setup. As timed by the flow's
extraction, the worst of each group is -118.7 ps for the offers into the
slices' offer registers, -85.5 ps for the merge into tile 3's
``fifo_write``, -72.4 ps inside a slice (from ``taken_return`` through the
arbitration to ``busy``), -53.9 ps for the ages and -5.9 ps into
``fifo_load``. The launching flops of the worst offer and slice paths are
clocked 46 to 49 ps after the capturing ones. The offer path spends about
670 ps in the grant stage and 350 ps on the wire across the die.

Two variants of P44 were taken to the tree and stopped there: P45
synthesized the top for area (``-goal area``), which gave 49,575 cells,
47,392 with buffers, ties and tiles aside, within the size limit, but
-151.9 ps after the tree (TNS -4.9 ns); P46 let the repairs spend more area
for the period, which gave -109.4 ps (TNS -19.7 ns), and P54 built the
tree to a skew target of 20 ps instead of 50, which gave -137.0 ps (TNS
-21.0 ns). None was taken.

Five more trials of P44's RTL were made from synthesis. P56 kept the lower
row's merge bands out of the lowest 12.96 um of each channel, so that the
links enter the channel clear of them (8 threads): after the tree -113.1 ps
with ``scan_en`` free, and detailed routing stopped at 2,572 violations after
4 rounds. P57 put the merge bands of channels 1 to 3 in the channels' west
halves, away from the link pins of the tile east of each (6 threads): -92.1
ps after the tree, and detailed routing ended at 75 violations after 24
rounds, most of them in the lowest 30 um of the channel west of tile 3, now
at tile 2's east edge. Its ECO took setup from -161.3 to -88.4 ps, 20 ps
better than P44's, but left 35 violations, so its final report stopped as
well. P58 turned the lower row's bands upside down, so
that in that channel column 6, whose part runs east over tile 3, lies
nearest the central channel and column 0, whose part runs west, at the
foot (8 threads): -116.6 ps after the tree, and 736 violations at round 5
against P44's 367, so it was stopped. P53, a gap of 1.08 um between the bands and that tile (6 threads),
had 352 violations at round 8 and was stopped. In P55 the grant stage kept
the candidate's column, one-hot, and the same-column flag of each VC in
registers formed from the entries as they will be after the edge, so that
the offer starts from flops (a trial, not proved equal to the committed
grant stage and not committed). Timed after the tree with ``scan_en`` at 0
and placement parasitics, its worst offer path was -61.9 ps at 9 endpoints
against -50.6 ps at 42 in P44, and the slices' own paths -27.8 against
-51.2 ps, differences of the size of the variation between placements, so
it gives no clear gain and was not taken.

The offer paths lose about 100 ps between the tree and the routed layout
(P44: -50.6 ps after the tree as timed this way, -145.9 ps routed, before
the ECO), on wires that detour around the crowded channels. Closing the top
needs each of the three groups shortened: the offers, whose choice and
crossing fill a cycle, the merge into the stores, whose write enables are
decoded in the slice and cross the block twice in a cycle, and the slices'
own arbitration, about 980 ps of logic on its worst path, besides a route at
the foot of the channel west of tile 3.
