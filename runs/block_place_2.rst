..
   ===========================================================================
   block_place_2.rst   Block layout with scheduled column writes, P1 to D1
   ===========================================================================

===========================================
Block layout with scheduled column writes
===========================================

The top was synthesized again after the column buffers became FIFOs with one
writer a cycle (design review row S8) and placed on the floorplan of
Block placement, runs R1 to R4. These runs took it through the clock tree,
global routing and a first detailed routing. They used ``make block-grt``
and ``make block-route`` with ``BLOCK_BUILD`` set to a scratch folder and 6
to 8 threads. The runs are given in the table below.

=====  ================  ======  ========  ===========  ============================
Run    Stage             Cells   WNS ps    GR overflow  Change before the run
=====  ================  ======  ========  ===========  ============================
P1     global route      47,171  -230      470,996      RTL of row S8
P2     global route      47,413  -227      -            Flops kept LVT (below)
P3     global route      47,413  -204      479,099      Buffer fill 0.82 to 0.65,
                                                        route adjustment 0.25 to
                                                        0.15
D1     detailed route    47,413  -         -            Global route allowed to
                                                        end congested
=====  ================  ======  ========  ===========  ============================

WNS is the slow corner's setup slack after the clock tree and its repair, in
the functional mode. Hold after the tree was +11.7 to +16.3 ps at the slow
corner and +2.7 to +3.0 ps at the fast one.

P2 first stopped at the scan swap::

    [ERROR FLW-0402] 62 flops have no scan twin:
        {u_switch.g_column\[0\].u_slice.taken_index\[0\]$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_SL)} ...

The stock floorplan step repairs setup before it reads the list of cells not
to use, and its Vt swap had given 62 flops of the slices an SLVT flavour.
The block's floorplan hook now sets that list first, and the SLVT flops and
latches are on it.

1 Clock tree
============

The tree is built below the root buffer at the centre of the central
channel. Given the root's output net by name, the tree builder left every
clock gate's output net without a tree, and a slot's gate drove its 131
flops with a slew of 1,992 ps, so the tree is built from the clock sources.
The eight tile clock pins were reached within 6.8 ps of each other in P3
(9.2 ps in P1), against the 20 ps of the specification. The timer put the
top's registers within 83.4 ps of each other, derates included::

    [WARNING CTS-0928] By the timer the registers of clk lie 83.4 ps apart,
    over all ways and edges, derates included. That passes -max_skew.

2 Global route
==============

None of the runs routed without overflow. The layers' use in P3 is given in
the table below.

=====  ============  ===========
Layer  Use           Overflow
=====  ============  ===========
M2     86.4%         88,007
M3     87.6%         34,614
M4     93.6%         102,383
M5     84.5%         29,245
M6     111.3%        168,186
M7     66.5%         56,664
=====  ============  ===========

In P1 and P2 the worst edges were in the north channel, where the eight
column FIFOs take 3,527 um2 of cells in 4,307 um2 of rows (82%) and spill
into the north ends of the vertical channels. Lowering their fill in P3
moved the worst edges into those vertical channel ends in the upper row,
where the links of the upper tiles also run (maps
``images/block_congestion_p2.png`` and ``images/block_congestion_p3.png``).
Across the whole top the wiring asked for 85% of the routing resource of the
channels and bands, 2.26 m of wire for 47,413 cells, about four times the
tile's wire per um2.

3 Detailed route
================

D1 let the global route end congested and ran the detailed router on it. It
stopped after its first pass with unrouted nets::

    [INFO DRT-0199]   Number of violations = 3292898.
    [INFO DRT-9984] Why: 118420 nets met in far more places than rounds can
    part. Cure: more room at the places above ...
    Error: detail_route.tcl, 79 Design has unrouted nets.

No GDS of the block was written.

4 Diagnosis and next step
=========================

The cause is the room for the top's cells and wires, not a setting. The
column FIFOs hold 8 by 1,048 flit bits and need about 5,050 um2 of cells,
more than the north channel's rows, and every other channel is already
shared with the links, the branch buses and the crossbar. Within the
specification's 12 um channels the die cannot grow. The tiles are about
7,000 instances under their estimate of 24,000, so the next step is to hold
each column's FIFO storage in one tile, which the tile's M6 band and north
edge can reach, and to leave only the column output registers and the
slices' control in the top. That changes the tile's ports and needs the
same design review as the earlier changes. Not run: block sign-off, flat
timing, block skew by flat timing and the per-placement IR drop, since no
block layout was routed.
