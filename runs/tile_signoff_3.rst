..
   ===========================================================================
   tile_signoff_3.rst   Tile sign-off with the column store and open M6
   ===========================================================================

===========================================
Tile layout T5 and sign-off, runs S6 and S7
===========================================

The tile holds the column store (design review row S14) and, since run T5,
routes its signals on M2 to M5 only, leaving M6 to the top over the whole
tile between its strap pins (row S20). The M6 signal blockage now covers
the whole tile and the abstract has no M6 obstruction. The strap geometry
is unchanged.

1 Layout T5
===========

``make tile-final tile-views TOOL_THREADS=6`` rebuilt the tile from
synthesis in a scratch build folder, and the default build folder was then
brought to the same committed scripts, giving the same DEF. The global
route moved the M6 demand of the south half to M2 and M4:

=====  ===========  ===========  ========  ========  =========
Run    M2 usage     M4 usage     M6 usage  Overflow  Cell area
=====  ===========  ===========  ========  ========  =========
T4     31.5%        49.3%        32.1%     40        4,277 um²
T5     51.3%        66.6%        0         3,993     4,402 um²
=====  ===========  ===========  ========  ========  =========

Detailed routing closed with no violation, and no antenna fault was
found. The final report gave a worst setup slack of +22.15 ps at the slow
corner. The abstract check reports::

    Tile abstract 84.240 x 84.240 um, M6 open over the whole tile
      VDD and VSS with 5 full-width M6 straps each in the north half as pins
      633 signal pins, as in the layout
      0 signal routes on M6

The check fails on the T4 abstract and layout, whose M6 is blocked up to
y = 41.72 um and whose signals use M6 south of the band.

2 Sign-off
==========

Run S6 was ``signoff run signoff/mcr_tile.toml -j 6`` on T5. It passed 27
checks and failed only the record, since the store and the open M6 moved
every main figure (cell area 3,691 to 4,371 um², power 4.83 to 7.73 mW,
synthesis 16,831 to 18,535 cells). Run S7 repeated the whole run with
``-j 3 --record``, which renewed ``signoff.csv``::

    SIGNOFF PASS mcr_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

The main figures of S7 are given in the table below.

=========================  ==========================================
Figure                     S7
=========================  ==========================================
Setup, slow corner         +37.7 ps, output_stage to register_file
Hold                       +10.0 ps
Store bypass               +56.7 ps, fifo_in[104] to fifo_out[104]
Power, virus at TT         7.729 mW (4.83 before the store)
IR drop, VDD               0.64% (4.48 mV), limit 0.8%
IR drop, VSS               0.616% (4.31 mV), limit 0.8%
Clock port skew, clk       12.2 ps at SS, limit 50 ps
Coverage                   98.3% of lines, 97.7% of branches
Mutants                    30 of 30 caught, control 20 of 20
Cells                      18,522, buffers and ties aside
=========================  ==========================================

The tile's virus writes the store in every cycle with inverted data, as
the block's virus does (row S18), which accounts for most of the rise in
power. The drop stays under the tile's share of 0.8% on both rails, so
rows S16's tile side and S18 have their runs here. The top side of S16, the
merge-to-store path at the top, has no run yet.
