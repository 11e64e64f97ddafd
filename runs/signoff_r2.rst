..
   ===========================================================================
   signoff_r2.rst     Clean sign-off runs R2 and R3, views without derate
   ===========================================================================

===================================================
Clean sign-off runs R2 and R3, views without derate
===================================================

Run R2 rebuilt both levels from a clean checkout of commit e5369ec with
``build/`` empty and signed them off, after the hand-off views had lost the
SDC's 5% derate (integration notes, section 2.3). The block's switch,
tile abstract and top placement are those of release 1.0, since the trials
P23 to P25 of the top's third of M6 were taken out again (Top's share of M6
over the tiles, runs P23 to P25).

1 Run
=====

The run was ``make signoff RUN=R2 SIGNOFF_FLAGS=--record`` from 12:50 to
14:13. The tile's slow and fast views are inputs of the block's synthesis
and floorplan, so the block was synthesized and laid out again and its
figures moved. A release run compares its figures with
``runs/signoff.csv`` within 2%, which R1's +4.2 ps of setup slack could not
meet on a new layout, so R2 ran the sign-off with ``--record`` instead of
``--release`` and wrote the renewed record, which is committed with this
file. Both levels gave SIGNOFF PASS, 27 checks for ``mcr_tile`` and 29 for
``brezice_mcr``, and ten of the eleven project checks passed::

    SIGNOFF PASS mcr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS brezice_mcr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    M6 SHARE FAIL 82.1% of the tile's M6 tracks are left to the top, against 30% to 34%
    10 passed, 1 failed
    failed: tile-m6-share

The tile's DEF and GDS equal those of R1 and S10 by MD5. The block's
netlist and layout are new. ``make handoff HANDOFF_TILE_RUN=R2
HANDOFF_BLOCK_RUN=R2`` on the same checkout gave HANDOFF PASS with 73
files, its manifest noting the renewed ``runs/signoff.csv`` as the one
uncommitted change.

2 Figures
=========

The main figures of R2 are given in the table below against R1's.

=========================================  ======================  ======================
Figure                                     R2                      R1
=========================================  ======================  ======================
Tile setup, SS / hold                      +37.7 ps / +10.0 ps     +37.7 ps / +10.0 ps
Tile power, drop VDD / VSS                 7.732 mW, 0.64% /       7.732 mW, 0.64% /
                                           0.62%                   0.62%
Block setup, SS / hold                     +8.6 ps / +8.8 ps       +4.2 ps / +9.0 ps
Block shift setup, SS                      +485.6 ps               +433.8 ps
Block power at the virus                   118.4 mW                118.0 mW
Top's own drop VDD / VSS                   1.10% / 1.38%           1.13% / 1.38%
Drop at each placement, 1.25 times         1.30% to 1.58%          1.30% to 1.57%
Drop at the top, 1.25 times, VDD / VSS     1.37% / 1.72%           1.41% / 1.72%
Block coverage, lines / branches           99.5% / 98.0%           99.5% / 98.0%
Block mutants                              28 of 30, control 20    28 of 30, control 20
                                           of 20                   of 20
Flat timing setup / hold / shift setup     +3.1 / +6.6 / +177.9    +3.4 / +7.0 / +177.9
                                           ps                      ps
Skew across the block / within a tile      53.1 ps / 27.9 ps       48.6 ps / 27.9 ps
Port register skew, ``clk``, SS            9.7 ps                  17.5 ps
SLVT top / block                           22.6% / 23.3%           21.6% / 23.1%
Clock gating tile / top / block            89.4% / 66.7% / 86.8%   89.4% / 66.7% / 86.8%
Top's cells, synthesized / placed          36,511 / 58,456         36,517 / 58,604
Top's M6 share                             82.1%                   82.1%
=========================================  ======================  ======================

The block's worst setup path is a flit from the route queue of tile 4
through the merge stages to the column output register of column 6. The
drop maps of R2 are ``runs/images/block_ir_*_r2.png``, titled with the run
by ``RUN=R2``.

3 Views
=======

Each view session now prints its slack per mode with ``scan_en`` held. At
the slow corner the tile's sessions gave +52.1 ps setup and +36.4 ps hold
in the functional mode and +195.1 ps and +30.9 ps in shift, and the
block's +45.0 ps and +38.5 ps, and +542.4 ps and +38.5 ps. R1's block
session had printed -133.4 ps on a path from ``scan_en``, which neither
mode times.

The tile's views of R1 and R2 come from the same layout and differ only by
the derate. At the slow corner R1's setup checks were larger by 10.0 ps at
the median (4.3 to 13.2 ps, 366 arcs), its hold checks by 10.6 ps (4.0 to
13.8 ps, 368 arcs) and its minimum periods by 45.9 to 47.6 ps, while its
379 clock-to-output arcs were the same. The block's slow view was also
written again from R1's layouts, with the view rules of commit 974decc and
the tile's views without the derate, and its setup and hold checks came out
21.5 and 22.2 ps smaller than R1's at the median, its minimum periods 48.2
to 50.4 ps shorter, and its 1,403 clock-to-output arcs the same.

4 Run R3 with the release bars
==============================

Run R3 was ``make signoff RUN=R3``, with ``--release``, from a clean
checkout of commit 0727db6, which differs from e5369ec in the renewed
record and in documents, from 14:36 to 15:58. It rebuilt the same files as
R2: the block's DEF, GDS and netlist equal R2's by MD5, and the tile's GDS
equals R1's. Both levels gave SIGNOFF PASS with the release bars, and the
record check passed against the record that R2 wrote::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mcr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brezice_mcr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    10 passed, 1 failed
    failed: tile-m6-share

5 Not run
=========

``make handoff`` was not run on R3, whose files equal R2's. The M6 share is
still missed and listed, so the block is not signed off, and release 1.0
(commit a5086aa, run R1) stays the release.
