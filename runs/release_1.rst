..
   ===========================================================================
   release_1.rst      Release run R1: make signoff from a clean checkout
   ===========================================================================

===========================================
Release run R1, make signoff from a clean
===========================================

Run R1 is the release candidate of Brezice-MCR. ``make signoff`` ran on a
fresh clone of commit a5086aa with an empty ``build/`` folder, at the
pinned thread counts (layouts at 10, the tile's sign-off at ``-j 6``, the
block's at ``-j 12``), from 07:57 to 09:14, 77 minutes. It rebuilt both
levels from the RTL to GDS, the block's ECO and views included, signed off
each with ``--release``, and ran the eleven project checks.

1 Verdicts
==========

Both levels gave SIGNOFF PASS with the release bars, and ten of the eleven
project checks passed::

    SIGNOFF PASS mcr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS brezice_mcr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  block-flat-timing               37 s
    PASS  block-scan-shift                12 s
    PASS  tile-scan-shift                  2 s
    PASS  tile-xcheck                      0 s
    PASS  block-xcheck                     0 s
    PASS  tile-vt-mix                      5 s
    PASS  block-vt-mix                    16 s
    PASS  tile-clock-gating                1 s
    PASS  block-clock-gating               2 s
    PASS  block-ir-placements              6 s
    FAIL  tile-m6-share                    2 s
        M6 SHARE FAIL 82.1% of the tile's M6 tracks are left to the top, against 30% to 34%
    10 passed, 1 failed

The failed check is the target listed in ``signoff/pending`` after three
attempts (``runs/block_m6_share.rst``), so ``make signoff`` exits with an
error and the block is not signed off. The sign-off's ``record`` check
found every main figure within 2% of ``runs/signoff.csv`` at both levels
(17 and 19 items).

2 The rebuilt layouts
=====================

The rebuilt files were compared with those of tile run S10 and block run B6
by checksum. The results are given in the table below.

===============================  ==================================  =========
File                             MD5 of R1                           Equal to
===============================  ==================================  =========
Tile GDS                         271ed12b759f344416bae882f53bea82    S10
Tile DEF                         2e7c435c1051f0dcd08731a51bdbf2ec    S10
Tile netlist                     0058c119b0e12d4f0539fe33e22396a2    S10
Tile LEF                         5f48f163c4062f0cca73aba084cd14b0    S10
Tile slow Liberty                7c7baa144ce733b03a7d8a457f538376    S10
Block DEF                        39b59221debab37747e6d9f989aa5edb    B6
Block netlist                    21b93fe91cd3b7673860ae4fe3be4034    B6
Block GDS                        52ce28453d3314ea5dd3e45f673a7379    B6 without dates
===============================  ==================================  =========

A trial rebuild before R1 gave a block GDS that differed from B6's in
1,278 header bytes, the merge's time stamps. The block's GDS is now written
again without dates (``flow/block/gds_nodates.py``), and B6's GDS written
the same way gives the file of R1. Two faults of ``make signoff`` were found
and mended in the trial: ``--record`` is refused with ``--release``, and a
parallel make ran the flow's own placement steps side by side, so the
tile's sign-off now runs in the background beside a plain make of the
block.

3 Figures
=========

The main figures of R1 are given in the table below, with those of S10 and
B6 where they differ. The bench's random streams changed between B6 and R1
(one stream per run and purpose), which moved the virus run's start by
7 ns and the power and drop slightly.

=========================================  ========================  ============
Figure                                     R1                        S10 or B6
=========================================  ========================  ============
Tile setup, SS / hold                      +37.7 ps / +10.0 ps
Tile power at the virus                    7.732 mW                  7.729 mW
Tile drop VDD / VSS, its own               0.64% / 0.62%
Tile coverage, lines / branches            98.3% / 97.7%
Tile mutants                               30 of 30, control 20
                                           of 20
Block setup, SS / hold                     +4.2 ps / +9.0 ps
Block shift setup, SS                      +433.8 ps
Block power at the virus                   118.0 mW                  117.95 mW
Block drop VDD / VSS, the top's            1.13% / 1.38%             1.13% / 1.38%
Drop at each placement, 1.25 times         1.30% to 1.57%
Drop at the top, 1.25 times, VDD / VSS     1.41% / 1.72%             1.41% / 1.73%
Block coverage, lines / branches           99.5% / 98.0%             99.5% / 97.8%
Block mutants                              28 of 30, control 20      28 of 30,
                                           of 20                     control 19
                                                                     of 20
Block flits per 1,000 cycles, virus        990
Block first branch latency                 12 cycles
Flat timing setup / hold / shift setup     +3.4 / +7.0 / +177.9 ps
Skew across the block / within a tile      48.6 ps / 27.9 ps (SS)
SLVT tile / top / block                    23.6% / 21.6% / 23.1%
Clock gating tile / top / block            89.4% / 66.7% / 86.8%
Scan shift                                 12 and 128 chains, no
                                           mismatch
Top's M6 share                             82.1% (target 30% to
                                           34%)
=========================================  ========================  ============

The drop at 1.25 times the virus power follows from the static solve at the
virus power by linearity. The maps in ``runs/images/block_ir_*_r1.png``
were drawn from R1 by ``make block-ir-placements IR_BLOCK_RUN=R1
IR_TILE_RUN=R1``, which gave the same figures as the check in R1 and only
names the runs in the titles.

4 Hand-off
==========

``make handoff HANDOFF_TILE_RUN=R1 HANDOFF_BLOCK_RUN=R1`` collected the
views of both levels from R1 into ``build/handoff`` in 15 s::

    HANDOFF brezice_mcr: 46 files, 1098.7 MB, run R1, commit a5086aa46bf7 (clean)
    HANDOFF PASS: 73 files of brezice_mcr, mcr_tile in build/handoff/MANIFEST.csv

The block's views were written by R1 itself. Their sessions gave worst
slacks of -133.4 ps (setup) and +10.3 ps (hold) at the slow corner,
+25.8 ps and +9.0 ps at the typical corner, and +101.7 ps and +9.8 ps at
the fast corner. The slow setup figure is a path from ``scan_en``, which
sign-off does not time because each mode holds ``scan_en`` constant
(integration notes).

5 Record
========

A release run cannot write ``runs/signoff.csv`` (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
so the record was renewed after R1, from the same checkout and layouts, by
a run of each level with ``--record --only
bench,size,placement,routing,power,slack,exceptions,constrained,clocks``
(09:15 to 09:52). Every check of those runs passed, and four figures
changed, all within the 2% that R1's ``record`` check had allowed::

    brezice_mcr,bench_virus_start_ns   24358  -> 24365
    brezice_mcr,bench_virus_end_ns     27358  -> 27365
    brezice_mcr,power_mw               117.95 -> 117.998
    mcr_tile,power_mw                  7.72895 -> 7.7318

The other figures of the file are those of B6 and S10, and the renewal
runs gave the same values.

6 CI
====

``.ci/run`` on a clean clone of commit 285df46 (R1's commit with the later
documents and records) with an empty HOME passed 13 of 13 steps in 17.4
minutes, with its steps in three lanes side by side. The longest lane was
the one of the benches, coverage, tile mutants and reset checks (1,045 s),
and the block mutants took 724 s in theirs::

    PASS  mutants-block                  724 s
    PASS  early-block                    377 s
    PASS  mutants-tile                   273 s
    13 passed, 0 failed

7 Not run
=========

DRC ran on a fifth of the windows, as the command draws them. The
equivalence proof of the placed tile ran in CI, not in ``make signoff``.
