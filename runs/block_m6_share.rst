..
   ===========================================================================
   block_m6_share.rst  The top's share of M6 over the tiles, runs P20 to P25
   ===========================================================================

==================================================
The top's share of M6 over the tiles, P20 to P25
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

5 Switch organizations for a third, P23 to P25
==============================================

Runs P21 and P22 changed only how M6 is divided. Runs P23 to P25 changed
the switch's organization and the placement of the top, on the tile's
abstract with the band of a third (28.48 um along the north edge, M6
obstructed below it between the straps, 30.5% of the tracks). Each was
judged at the placement stage's global route against P20, which passes
when the router's overflow line shows no more overflowing tracks and no
more edges short of tracks than P20's (30,733 and 60), and WNS and TNS are
no worse than P20's -288.6 ps and -141.6 ns. The counts that led to each
organization are in the Brezice-MCR specification, section 11.5.

All three share one change of the RTL (commit 048debf). The part of a
column's merge over the store's own tile column takes only the parts from
the east, and the parts from the west join it at the store's pins
(``mcr_merge_join``), so that no bit of the column crosses that tile column
twice. The block bench passed 16 of 16 items on it. The runs differ in the
placement of the top, given in the table below.

=====  ========  ==========================================================
Run    Commit    Placement of the top
=====  ========  ==========================================================
P23    3b22e4b   Merge stages in the vertical channels within the height of
                 the M6 bands, next to the route queues. Grant stages at
                 the north ends of the vertical channels east of their
                 tiles. Joins in the central channel at the stores' pins.
P24    15e89c7   Merge stages in the central channel around each crossing
                 with a vertical channel, 9 um either side. Grant stages at
                 the north ends of the vertical channels west of their
                 tiles, nearer their request pins. Ring agent across the
                 east end of the central channel.
P25    d02941e   Central channel rows only at the crossings, 6 um either
                 side, and in islands of three rows at the stores' pins, so
                 that no rail, via stack or cell pin takes its tracks
                 elsewhere. Merge stages at the crossings, grant stages back
                 beside the route queues, ring agent at the north end of
                 the east channel.
=====  ========  ==========================================================

Each run was made with ``make block-congestion`` (10 threads) and made again
from its commit, with the same figures. The cut counts come from the
global route's guides (``scripts/horizontal_cut.py --guides``), at the
middle of tile column 1 and at the busiest cut through a tile column. The
results are given in the table below, with P20's for comparison.

=====  ===============  ==========  ========  ========  ======================  ========
Run    Overflow line:   Congestion  WNS ps    TNS ns    Guides at x = 149.70    Busiest
       tracks, edges                                    um: south band,         cut
       short                                            central, north band,
                                                        north channel
=====  ===============  ==========  ========  ========  ======================  ========
P20    30,733, 60       31,656      -288.6    -141.6    632, 295, 594, 384      3,033
P23    266,086, 84,240  263,444     -308.7    -96.2     426, 577, 478, 385      2,221
P24    229,943, 37,056  228,658     -344.8    -242.3    426, 644, 391, 292      2,255
P25    160,895, 10,325  159,862     -379.8    -306.1    412, 651, 366, 545      2,370
=====  ===============  ==========  ========  ========  ======================  ========

No run passed. The congestion maps are ``runs/images/block_congestion_p23.png``
to ``block_congestion_p25.png``.

P23 put the column merges' wires into the bands, 426 and 478 wires against
402 tracks at mid-tile, and more beside the vertical channels, where the
merge stages, the route queues and the links and branch buses crowd the
channel. The router's tightest area was at (189.2, 150.5) um, at 632% of
what detailed routing can fill, with 44.6% of the die above 100%.

P24 moved the merges into the central channel. The bands stayed full and
the central channel took 644 to 716 wires, and its map is over capacity
along its whole length from tile column 1 to the east end. The grant
stages at the north ends of the vertical channels were the tightest
area, (11.4, 152.8) um at 654%.

P25 cleared the central channel of rows between the crossings. Its
overflow fell by a third, and the router's capacity of a central gcell
rose from 17 to 23 tracks, against about 36 on the three layers, since the
flow's layer adjustments keep half of M2, a quarter of M4 and 0.15 of M6
for pin access and vias in every gcell. The central channel still took 651
to 752 wires at every cut through tile columns 1 to 3, and the north
channel 545 to 801 where the offers of the grant stages beside the route
queues climb to the slices.

The worst paths of all three were the offers from a grant stage to the
slices across the block (``u_slice.o_valid``, ``o_port``, ``o_length``).
The worst slack of the switch's and the store's paths at the same global
route, at the slow corner, is given in the table below (ps). The store's
read select and empty flag are timed through their pins to the column
output register. The figures come from the route's report run again at 4
threads, which gave the same overflow as at 10.

=====  ====================  ==================  ============  =========  =======
Run    Merge to ``fifo_in``  ``fifo_read`` and   ``fifo_out``  Requests   Grants
       and ``fifo_write``    ``fifo_empty``
=====  ====================  ==================  ============  =========  =======
P23    -196.2                +131.4              +488.5        +394.5     +88.8
P24    -260.2                +43.5               +386.6        +409.6     +31.1
P25    -211.0                +136.1              +517.3        +441.7     -11.4
=====  ====================  ==================  ============  =========  =======

6 Cause
=======

The columns' flits need about 1,048 wires across the west half of tile
column 2 whatever the organization. The switch input registers of tiles 0,
1, 4 and 5 lie west of that cut and those of tiles 2, 3, 6 and 7 east of
it, and the stores of columns 0 to 3 lie west of it and those of columns 4
to 7 east of it. Four tiles can each send a flit to four columns on the
other side in one cycle, so each direction needs four 131-bit buses. With
a third of M6 the central channel and the two bands offer 1,546 tracks
across that cut, and 1,182 after the router's layer adjustments. The
columns' flits alone take 89% of these before any detour or any other
wire of the top, against the 20% of detour that the frozen top needed at
mid-tile (1,744 routed wires against a count of 1,448). The vertical
channels add the merge stages, the route queues, the links and the branch
buses at the same crossings.

A third of M6 therefore needs a change beyond the switch's organization:
channels wider than the specification's 12 um, or more of M6 than a
third. Merge buses of fewer bits would take two cycles a flit and halve
each column's rate. Each of these changes the specification, and none was
made. The target stays listed in ``signoff/pending`` with the built
tile's 82.1%, and the block keeps M6 open over the tiles.

7 Not run
=========

No clock tree, detailed route or sign-off was run on P23 to P25, and the
tile was not laid out again with the band, since the block did not route
at the placement stage. The join RTL, the band abstract and the three
placements were taken out again after P25 (commits a4a90b1 and e5369ec).
