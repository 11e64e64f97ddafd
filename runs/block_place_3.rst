..
   ===========================================================================
   block_place_3.rst  Column store in the tiles, runs T1 to T4 and P4 to P8
   ===========================================================================

====================================
Column store in the tiles and layout
====================================

After runs P1 to D1 (Block layout with scheduled column writes) the slots of
the eight column FIFOs were moved from the top into the tiles (design review
row S14). Each tile holds the eight slots of one column and their read
multiplexer behind new north-edge ports ``fifo_*``. The top keeps the
pointers, tags and column output register. The block bench passed after the
change (flit_permille 990, first_branch_cycles 12), and the tile bench with
its new store checks passed all 12 runs.

1 Tile layouts
==============

Each tile layout ran from synthesis to GDS and views with ``make tile-final
tile-views`` in a scratch build folder. The runs are given in the table
below. Slack is the final report's worst setup slack at the slow corner.

=====  ===========  ==========  ===========================================
Run    Setup ps     Cell area   Change before the run
=====  ===========  ==========  ===========================================
T1     -10.4        4,277 um²   Column store, tile 84.24 um square
T2     +35.8        4,277 um²   Read select budget 400 to 300 ps
T3     +33.4        4,271 um²   Store pins in the middle of the north edge,
                                fifo_in 550 ps, fifo_out 250 ps and 20 fF
T4     +21.2        4,277 um²   M6 band half of the tile's height
=====  ===========  ==========  ===========================================

T1 missed on the read select, which fans out to all 131 bits::

    fifo_empty (in) ... fifo_out[120] (out)   -10.39   slack (VIOLATED)

T4 routed with no violation and no antenna fault. Its scan chains hold 589
flops each (11 chains on ``clk``) and 156 on ``ring_clk``. No tile sign-off
run was made on T2 to T4.

2 Block placements
==================

The top's synthesis gave 42,758 cells (47,413 before) and 6,952 flops to
swap for scan flops. Runs P5 to P8 were judged by a global route of the
placed top (``make block-congestion``). The runs are given in the table
below. Congestion is the router's total over all layers.

=====  =================  ===========  ======  ===================================
Run    Stage              Congestion   M6      Change before the run
=====  =================  ===========  ======  ===================================
P4     global route       2,283,867    -       Column store in the tiles
P5     placement route    544,868      100.4%  As P4
P6     placement route    283,368      94.0%   Merges in the central channel,
                                               slices in the north channel,
                                               grant stages in vertical channels
P7     placement route    83,733       78.3%   M6 band half of the tile (T4)
P8     placement          -            -       Grant stages back along the tiles
=====  =================  ===========  ======  ===================================

In P4 the top's cells took 5,988 um² of 18,422 um² of rows (33%), against
12,556 um² before, but the first global route left 154,969 gcell edges short
in the central channel, and the repair that follows it added 115,682
buffers::

    [INFO RSZ-0038] Inserted 115682 buffers in 90882 nets.
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 2283867.

The cells were not the cause. The eight switch buses cross the central
channel, and each slice's merge of them, with its credit counts and arbiter,
filled the channel, so the buses had only the tiles' bands beside it. P6
held each column's merge apart (a module of its own, kept through synthesis)
in the central channel over the tile that holds its slots, and the rest of
the slice in the north channel under its pins. P7 gave the top half of each
tile's M6, which the tile routed (T4). In P7 the worst places are the ends
of vertical channel 1 beside the central channel, where the grant stages of
tiles 0 and 4 lie among the links of tiles 1 and 5::

    [INFO GRT-9011] Tightest area (114.0, 39.9) (116.3, 42.2) um: 268% of
    what detailed routing can fill; 32.7% of the die is above 100%.

P8 put the grant stages back along the tiles' north edges, but the merge of
column 6 then did not fit beside the ring agent::

    [ERROR FLW-0306] column_merge_6 needs 81 um2 of cells more than its
    strip of the central channel holds at a fill of 0.85

The placement script is left at the arrangement of P7.

3 Not run
=========

No block clock tree, detailed route, GDS or sign-off was run on these
placements, and no tile sign-off on T2 to T4. The next step is to clear the
vertical channels' ends in P7, for example by moving the ring agent so that
the grant stages fit along the tiles, and then to take the block through the
clock tree and global route.
