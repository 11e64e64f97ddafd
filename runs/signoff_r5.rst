..
   ===========================================================================
   signoff_r5.rst     Run R5, both levels from the mended RTL
   ===========================================================================

=============================================
Run R5, both levels from the mended RTL
=============================================

Run R5 ran ``make signoff RUN=R5`` from a clean clone of commit 2e1083b
with ``build/`` empty, at the recorded thread counts. The tile carries the
branch-queue mend of commit d4565f5, and the top the arbitration of commit
999bfd9 (top microarchitecture, sections 2.2 and 3.3).

1 Tile
======

The tile was laid out to GDS and its views written, and its sign-off with
``--release`` passed every check but the record, whose figures moved with
the new RTL::

    FAIL  record       13 of 17 items passed, 0 s
            fail cell_area_um2: 4267.2, recorded as 4370.9 (within 87.4)
            fail power_mw: 7.0137, recorded as 7.7318 (within 0.155)
            fail setup_slack_ns: 0.057855, recorded as 0.037666 (within 0.02)
            fail wire_length_um: 2.0436e+05, recorded as 2.7171e+05 (within 5.43e+03)
    SIGNOFF FAIL mcr_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's sign-off was then run again on the same layout with
``--record`` (``signoff run signoff/mcr_tile.toml -j 6 --record`` in the
same clone), which renewed the tile's rows of ``runs/signoff.csv``,
committed with this file::

    SIGNOFF PASS mcr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The verdict holds for the layout that R5 built. A release run, which
compares its figures with the renewed record, was not made, because the
block is not signed off (section 3).
The tile's project checks were run by hand on the same checkout after the
block was stopped (section 2), through ``scripts/ci.sh``: scan shift, the
four-state check, the Vt mix and clock gating pass, and the M6 share fails
as before (``signoff/pending``)::

    SCAN PASS 12 chains, 6639 flops
    CLOCK GATING PASS mcr_tile: 0 faults, 6639 flops, 89.4% gated, 100.0% scan
    VT MIX PASS: SLVT at most 35% of standard cells, flops and clock cells LVT
    M6 SHARE FAIL 82.1% of the tile's M6 tracks are left to the top, against 30% to 34%
    XCHECK PASS

The routed tile, drawn by ``make tile-picture`` from R5's final DEF, is
``doc/images/mcr_tile.png``. The main figures are given in the table below
against R2's, on the RTL of release 1.0.

=========================================  ======================  ======================
Figure                                     R5                      R2
=========================================  ======================  ======================
Synthesis cells                            18,895                  18,535
Setup SS / hold                            +57.9 ps / +8.3 ps      +37.7 ps / +10.0 ps
Cell area / wire length                    4,267.2 um2 /           4,370.9 um2 /
                                           204,360 um              271,710 um
Power at the virus, drop VDD / VSS         7.014 mW, 0.67% /       7.732 mW, 0.64% /
                                           0.65%                   0.62%
SLVT share                                 13.7%                   23.6%
Coverage, lines / branches                 98.3% / 97.8%           98.3% / 97.7%
Mutants                                    30 of 30, control 19    30 of 30
                                           of 20
Bench virus / first branch                 1000 / 10 cycles        1000 / 10 cycles
=========================================  ======================  ======================

2 Block
=======

The top was synthesized to 50,051 cells and laid out to the clock tree and
global route, with 110,603 tracks of overflow, and detailed route was
stopped by hand at iteration 4 with 79,818 violations (top arbitration
runs, section 5). The block's sign-off was stopped as it started, since
without a routed layout its layout checks had nothing to judge, and the
block's bench, coverage and mutant checks run in CI. The size check, run
alone on the block netlist, fails::

    FAIL  size         1 of 2 items passed, 46 s
            fail cells: 48962 cells (at most 48000), buffers and ties aside; 32000 planned

No block views, flat timing, drop maps or hand-off were made.

3 Not run
=========

No release run follows R5: the block is not signed off, so no release was
made, and release 1.0 stays the release.
