..
   ===========================================================================
   block_m6_share.rst  The top's share of M6 over the tiles, runs P20 to P22
   ===========================================================================

==================================================
The top's share of M6 over the tiles, P20 to P22
==================================================

The floorplan targets give the top a third of M6 over the tiles, as a band
along each tile's north edge of a third of the tile's height plus 0.4 um.
The built tile (layout T5) leaves all of M6 but its straps to the top. Run
P7 tried a band of half the tile's height before the column merges of
review row S21 existed. These runs tried a third twice more on the frozen
top, judged at the placement stage's global route (``make
block-congestion``, 4 threads), with the block's timing from that route.

1 Count at the busiest cut
==========================

``scripts/horizontal_cut.py`` counted the top's routed wires on M2, M4 and
M6 across vertical cuts through the tile columns of the routed block (P19
with ECO E5, its final DEF), and the tracks that a third of M6 over the
tiles and the two channels offer. The cut through the middle of tile
column 1 and the busiest cut, 0.7 um inside the east edge of tile column 1
next to the middle vertical channel, gave the figures below::

    busiest cut through a tile column x = 191.07 um: 2579 wires
      strip                  M2     M4     M6  total
      south tile row          0      0    962    962
      central channel       125    147     79    351
      north tile row          0      0    940    940
      north channel          92    122    112    326
    cut x = 149.70 um: 1744 wires
      south tile row          0      0    576    576
      central channel       106    102    104    312
      north tile row          0      0    520    520
      north channel          88    120    128    336
    busiest cut 2579 wires against 2289 tracks (113%)

With a third of M6 the top has 402 tracks in each tile's band, after the
straps (``scripts/m6_share.py`` on the band's abstract), and 742 and 741
tracks on M2, M4 and M6 in the central and north channels, 2,289 in all. M2
in the channels also carries the rails and the pins of the top's cells.
The top now puts 1,096 to 1,902 of its wires over the two tile rows, on M6,
against 804 tracks in the two bands. The wires over the tiles rise towards
the vertical channels, where the merge stages and grant stages lie.

2 Runs
======

Each run placed the frozen top with a copy of the tile's abstract made by
``scripts/m6_abstract.py``, which obstructs M6 wherever the tile would keep
it, and with ``MCR_M6_SHARE_TRIAL=1`` so that the floorplan accepts the
obstruction. P20 read the abstract of T5 unchanged, as the comparison. The
runs are given in the table below. Congestion is the router's total over
all layers.

=====  ======================================  =======  ==========  =====  =======  ==========
Run    M6 left to the top                      Share    Congestion  M6     WNS ps   TNS ns
=====  ======================================  =======  ==========  =====  =======  ==========
P20    All but the straps (T5)                 82.1%    31,656      62.8%  -288.6   -141.6
P21    Band of 28.48 um at the north edge      30.5%    428,119     87.6%  -434.9   -318.6
P22    9 tracks of every 24, over the tile     30.6%    343,863     89.7%  -364.6   -188.0
=====  ======================================  =======  ==========  =====  =======  ==========

P21's router reported::

    [INFO GRT-9038] Overflow: 432351 tracks on 316056 gcell edges, 202414 edges short of tracks.
    [WARNING GRT-9012] 63% of the die asks for more than detailed routing can fill, up to 717%
    near (285.0, 13.7) um. [...] it is unlikely to close

and P22's::

    [INFO GRT-9038] Overflow: 346555 tracks on 287073 gcell edges, 135346 edges short of tracks.
    [WARNING GRT-9012] 68% of the die asks for more than detailed routing can fill, up to 651%
    near (283.9, 22.8) um. [...] it is unlikely to close

P20, on the same flow and settings, left 30,733 tracks of overflow on 60
edges short of free tracks, which the clock tree, repair and the flow's
global route of P19 cleared. The congestion map of P21 is
``runs/images/block_congestion_p21.png``: the vertical channels are over
capacity along their whole height, and M2 and M4 in the channels reach 99%
and 85% as the wires that lost M6 over the tiles move into them.

P22 spreads the third over the tile's height, so that the wires into the
vertical channels can leave M6 at any height, but its tracks lie in groups
of nine between the tile's, and the router gave it 4.3% less M6 than
P21's band. It overflowed less than P21, and still eleven times more than
P20.

3 Result
========

Neither attempt came near a route: the top's horizontal wiring needs more
tracks than a third of M6 and the channels offer, at every cut through the
tiles. With P7, three attempts at a smaller share have failed, so the
target is listed in ``signoff/pending`` under ``tile_m6_share`` with the
built share of 82.1%, and the tile stays as in T5. A third would need fewer
horizontal top wires over the tiles, which means a switch with fewer wires
crossing the tile columns, and the RTL is frozen.

4 Not run
=========

No clock tree, detailed route or sign-off was run on P20 to P22, and no
tile layout with M6 routing of its own was built, since the block did not
route with the share at the placement stage.
