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

The columns' flits need at least 1,048 wires across the west half of tile
column 2 in any organization of the switch, at any cut west of x = 227.66
um, where the pins of the stores of columns 4 and 5 begin. The switch input
registers of tiles 0, 1, 4 and 5 lie west of that cut and those of tiles 2,
3, 6 and 7 east of it, and the stores of columns 0 to 3 lie west of it and
those of columns 4 to 7 east of it. Four tiles can each send a flit to four
columns on the other side in one cycle, so each direction needs four 131-bit
buses.

The whole cut was counted at x = 215.62 um, midway between two M7 pairs,
with ``scripts/horizontal_cut.py --whole-cut`` on the band abstract and the
placed database of each run. The top routes east-west on M2, M4 and M6, the
horizontal layers of the kit up to its top layer M7, since M8 carries power
only. The abstract obstructs M1 to M5 over the whole tile and M6 below the
band, so the tile rows leave the top only the band's M6 tracks between the
straps. The bottom tile row meets the die's south edge, so there is no south
channel. The open tracks of each strip, those left after the router's layer
adjustments (M2 0.50, M4 0.25, M6 0.15) and the wires of each run's guides
at the cut are given in the table below.

===============  =====  =====  =====  =====  ========  =====  =====  =====
Strip            M2     M4     M6     Open   Adjusted  P23    P24    P25
===============  =====  =====  =====  =====  ========  =====  =====  =====
South tile row   0      0      402    402    342       499    405    356
Central channel  307    244    186    737    495       368    718    656
North tile row   0      0      405    405    344       609    493    380
North channel    307    246    184    737    494       452    455    607
Whole cut        614    490    1,177  2,281  1,675     1,928  2,071  1,999
===============  =====  =====  =====  =====  ========  =====  =====  =====

The same tracks cross the middle of tile column 1 at x = 149.69 um. The
count keeps the kit's spacing to the tile's edges and straps, so the
channels show five and four tracks fewer than the track plan of section 1.
The rails of the channels' rows lie on 43 M2 tracks in each channel, which
leaves 1,632 tracks after the adjustments where both channels hold rows (P23
and P24). The tile-row figures of the guides include boxes on M2 and M4 in
the gcells across the tile's edge, up to 113 in P23. With the built tile of
R3 the same cut offers 3,606 open tracks, 2,801 after the adjustments, and
R3's route carries 1,933 wires across it.

The control wires that must cross the cut as well are given in the table
below. They are lower bounds from the RTL's widths, with the block's and the
tile's pins where R3 placed them, and with the units that the organizations
keep (reset synchronisers, clock root and ring agent) in place. Slice 4,
whose store and most pins lie east of the cut, is taken east of it. The
offers and grants run along the north channel in every organization tried,
and so do the 16 defer and wake bits of the grant stages, a defer bit
returned with each refusal and a wake bit for each tile, each ORed over the
eight slices.

=================================================  =====  =============
Group                                              Wires  Strip
=================================================  =====  =============
Ring hops from the agent to tile 0 and from tile   36     Central strip
1 to 2, 3 to 4 and 5 to 6, 9 bits each
Request and grant pins of tiles 2 and 6 west of    26     Central strip
the cut, 13 each, to grant stages east of it
Scan inputs of tiles 2 and 6 from their ports at   24     Central strip
x = 288 um
Core resets of tiles 3 and 7 and of the grant      6      Central strip
stages of tiles 2, 3, 6 and 7
Ring resets from the pin to the synchroniser, to   6      Central strip
tiles 2, 3, 6 and 7 and to the agent
Request errors of tiles 0, 1, 4 and 5 and credit   8      Central strip
overflows of slices 0 to 3, to the agent
``scan_en``, ``clk`` and ``ring_clk`` trunks       3      Central strip
Offers, with the valids of the four columns        96     North channel
across the cut and 8 shared bits, from each tile
Grants, ORed for each tile on the far side         8      North channel
Defer and wake bits, ORed likewise                 16     North channel
Column 4's output pins west of the cut             53     North channel
(``col_data`` 44, the rest 9)
Column resets of slices 4 to 7                     4      North channel
Total                                              286
=================================================  =====  =============

The flits and these wires need 1,334 of the whole cut's 1,675 adjusted
tracks (80%), so the count does not show that a third of M6 fails in every
organization. What it does show is narrower. The central strip holds the
flits and its 109 control wires in 98% of its 1,181 adjusted tracks, so it
can carry them only if no wire there detours. At the frozen top's detour of
1.20 (1,744 routed wires at the middle of tile column 1 against a count of
1,448), about 170 flit wires would have to cross in the north channel. The
north channel would then be 85% full before the slices' own wiring, and the
whole cut 96%. Over the whole cut the detour must stay below 1.26, and P23
to P25 put 1,928 to 2,071 wires across it, 1.45 to 1.55 times the count. A
flit that goes by the north channel misses the 0.42 ns from the switch input
register to ``fifo_in`` (design review row 16), and a register in its path
would put a three-flit packet's first branch at 13 cycles against the limit
of 12.

Since no route is free of detours, a third of M6 would put flits in the
north channel, where they miss either that budget or the latency limit, so
it needs more than a new organization of the switch. Channels wider than the
specification's 12 um or more of M6 than a third would give the cut room,
and merge buses of fewer bits would take two cycles a flit and halve each
column's rate. Each of these changes the specification, and none was made.
The target stays listed in ``signoff/pending`` with the built tile's 82.1%,
and the block keeps M6 open over the tiles.

The control wires were counted from the RTL and the pins' places, not taken
from a route, and the slices' own wires at the cut were not told apart from
the rest of the guides. The result folders of P23 and P24 had since been
overwritten with P25's files, so their remakes from the same commits were
counted, which give the figures of section 5 at x = 149.70 um. On a copy of
P25's DEF without its M4 tracks the count stopped with ``CUT FAIL no M4
tracks in the DEF`` rather than count M4 as empty.

7 Not run
=========

No clock tree, detailed route or sign-off was run on P23 to P25, and the
tile was not laid out again with the band, since the block did not route
at the placement stage. The join RTL, the band abstract and the three
placements were taken out again after P25 (commits a4a90b1 and e5369ec).
