..
   ===========================================================================
   tile_outline.rst   Tile outline on the eight-row grid, run O1
   ===========================================================================

==================================
Tile outline on eight rows, run O1
==================================

The block floorplan refused the 78.098 um tile of run F2::

    FLW-105 the tile height 78.098 um is not a whole number of rows

The top row of tiles is mirrored, so its rows and M4 tracks line up only
when the tile's height is a multiple of 2.16 um (eight rows of 0.27 um). The
floorplan now takes the synthesized cell area, derives the side at 52%
starting utilization with the 1.08 um core margin, and rounds it to the
nearest such multiple::

    outline: cells 2998.6 um2 at 52% give a side of 78.097 um, set to 77.760 um (36 rows of eight)
    outline: core 75.600 um square, starting utilization 52.47%

The run's figures by stage are given in the table below (setup at SS, hold
at FF, the last row from ``signoff run --only slack,electrical,clocks``).

=============  =============  ==========  =============  =====  =========
Stage          Setup ps       Hold ps     Skew ps        Util   Instances
=============  =============  ==========  =============  =====  =========
Placement      +36.8 (ideal)  +12.9       -              62.7%  17,805
Clock tree     +35.1          +8.0        17.8           64.4%  18,231
Global route   +30.2          +8.9        -              64.8%  18,664
Sign-off       +62.2          +8.6        20.5           64.8%  18,664
=============  =============  ==========  =============  =====  =========

Global route ended with 7 gcell edges one track over, all with free tracks,
and detailed routing with 0 markers after five passes. Repair swapped Vt on
about 5,000 cells, so SLVT rose from 7.7% to 13.8%, against a limit of 35%.
Hold at the fast corner fell from +10.8 to +8.6 ps, which leaves less of the
4 to 6 ps that flat timing in the block is known to cost.
