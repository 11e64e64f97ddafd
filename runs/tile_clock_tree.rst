..
   ===========================================================================
   tile_clock_tree.rst   Tile clock tree: regions and scan order
   ===========================================================================

=====================================
Tile clock tree, runs C1 to C3
=====================================

The first clock tree of the tile (run C1) was built with the unit regions of
the floorplan still in force and a hold margin of 15 ps. The tree builder
keeps new cells out of every region, so no clock buffer went inside the split
engine's region. The buffers stood in lines along its west, east and north
edges, with up to 314 units of drive (buffer strength summed) in one 4 um
bin. Hold repair then stopped at its cap with 4,043 buffers. Every one of the
1,195 hold misses at 0 ps was a scan shift link between flops on different
clock leaves, because the chains had been stitched by location before the
tree existed.

Two fixes followed. The regions are released before the tree (the placement
is done by then), and each scan chain is ordered leaf by leaf after the tree,
which raised the links within one leaf from 936 to 4,759 of 5,558. The hold
margin is 8 ps. The figures are given in the table below.

=======  ==========  ===========  =============  ============  ============
Run      Skew ps     Latency ps   Register slew  Clock wire    Hold buffers
=======  ==========  ===========  =============  ============  ============
C1       60.5        198 to 258   111 ps         18.0 mm       4,043 (cap)
C2       60.5        198 to 258   111 ps         18.0 mm       550
C3       13.1        184 to 198   39 ps          13.6 mm       198
=======  ==========  ===========  =============  ============  ============

After C3 the clock drive over the split engine is 75 units per 100 um2
against 56 elsewhere, in step with its flop density, and no 4 um bin holds
more than 96 units. Setup after the tree was +36.0 ps at the slow corner and
hold +8.1 ps.
