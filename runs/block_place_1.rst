..
   ===========================================================================
   block_place_1.rst   First placements of the block top, runs R1 to R4
   ===========================================================================

===================================
Block placement, runs R1 to R4
===================================

The top was synthesized with the tile as a black box and placed in the block
floorplan with its north channel: die 369.684 um by 179.28 um, vertical
channels of 11.664 um (11.988 um at the east end), central and north
channels of 11.880 um, tiles at x = 11.664, 101.088, 190.512 and 279.936 um,
the bottom row at y = 0 (R0) and the top row at y = 89.640 um (MX). Setup is
in the functional mode at the slow corner with ideal clocks, and "GR" is a
global route of the placed top before the clock tree. The runs are given in
the table below.

=====  =============  ========  ===========  ========  ====================
Run    Stage          WNS ps    TNS ns       GR usage  Fix that followed
=====  =============  ========  ===========  ========  ====================
R1     global route   -1,122    -5,131       140.3%    South pins into the
                                                       vertical channels
R2     global route   -864      -4,445       136.3%    Legalise before the
                                                       congestion route
R3     legalisation   -         -            -         Regions released
                                                       before legalisation
R4     global route   -1,168    -4,862       129.7%    none yet
=====  =============  ========  ===========  ========  ====================

In R1 every wire from a south link pin on M7 over a tile to its port buffer
in a channel crossed the tile below its band, where no horizontal layer is
the top's (7,421 gcell edges of zero capacity). In R2 865 repair buffers
still sat over the tiles, where no row lies. In R3 legalisation failed::

    DPL-0036 Detailed placement failed, 3654 sites short

because the unit regions took every row and the repair and port buffers
joined none. R4 placed legally, and both modes' placement checks passed.

The cause of R4's figures is the size of the top, not the settings. Trial
synthesis gives about 74,000 cells for the top alone, against its estimate
of 16,000 and the specification's bound of 48,000 logic cells. The column
output buffers (eight slots of 131 bits with two write ports, 840.5 um2 each)
take 6,724 um2 against 4,307 um2 of north-channel rows, so they spill into the
north ends of the vertical channels. The utilization of each part is given
in the table below.

=====================  =========  =========  ======  ==============
Part                   Cells um2  Rows um2   Fill    After placement
=====================  =========  =========  ======  ==============
Column buffer c        840.5      1,027      82%     84 to 86%
Column slice c         392.9      547        72%     61 to 73%
Grant stage t          197.1      294        67%     68 to 74%
Ring agent             125.3      174        72%     74%
All channels           11,919     17,112     70%     83%
=====================  =========  =========  ======  ==============

The worst setup paths end at the column buffers' slots and output registers.
One runs from the route queue's flit register in the central channel beside
tile 6 to ``u_switch.g_column[1].u_slice.u_buffer.data_out[71]`` in 1,760 ps,
745 ps of it in one wire across the upper tile row to the north channel. The
worst congestion is in the vertical channels below the tiles' bands, at about
2.7 times their capacity, where each carries 274 link and 132 branch wires
against about 550 tracks, and in the central channel's horizontal wiring, at
about 2.0 times.

The scan stitch of the top needs 667 flops a chain in its 23 clk chains,
over the specification's 600, so R1 to R4 ran with a chain length of 700
and the committed flow stops at the stitch on this RTL.

The next step is a smaller top: the column buffers and their two write ports
must shrink before the block can close. Clock tree, routing and sign-off of
the block were not run.

The congestion map of R4, drawn by ``make block-congestion`` from the
router's report of its worst 20,000 gcell edges, is
``images/block_congestion_r4.png``. It shows the die-edge channels and the
south corners of tiles 0 and 3 over capacity, and the central channel's east
half.
