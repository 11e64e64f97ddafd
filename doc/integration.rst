..
   ===========================================================================
   integration.rst    Chip integration notes for Brezice-MCR
   ===========================================================================

===================================
Brezice-MCR integration notes
===================================

Brezice-MCR is handed to chip integration as one hard block, ``brezice_mcr``,
of 395.604 um by 192.24 um in ASAP7, containing eight placed copies of the
hardened tile ``mcr_tile``. It takes eight credit-based input links on its
south edge and drives the chip's eight 128-bit column buses on its north
edge. Its ports and protocols are given in the Brezice-MCR interface
specification, and its floorplan, power grid, clocks and budgets in the
Brezice-MCR specification.

1 Views
=======

The Makefile builds the views listed in the table below from a clean
checkout.

==============  ===================  =========================================
View            Levels               Content
==============  ===================  =========================================
GDS             Block                The block with the tiles merged in
LEF             Block, tile          Outline, pins and obstructions. The tile
                                     abstract has no M6 obstruction, and its
                                     M6 supply straps are pins.
Liberty         Block, tile          One per corner, slow (SS, 0.63 V, 100 C)
                                     and fast (FF, 0.77 V, 0 C)
Netlist         Block, tile          Final Verilog netlist with the scan
                                     chains stitched
SPEF            Block, tile          Parasitics of the final layout, maximum
                                     RC at the slow corner and minimum RC at
                                     the fast one
SDC             Block, tile          One per mode, ``func`` and ``shift``
==============  ===================  =========================================

The tile abstract (LEF and Liberty of ``mcr_tile``) is what the block's own
flow places. At the chip it is needed only to read the block's netlist with
its hierarchy.

2 Pins
======

The block's pins are on the edges given in the table below. The positions
along each edge are given in the Brezice-MCR specification, section 6.4.

=======  =====================================================================
Edge     Pins
=======  =====================================================================
South    Links and link credits of all eight tiles, scan ports of tiles 0 to
         3 and of the top's chains 96 to 111
North    Column buses, ``col_ready``, credit returns, ``clk``, ``rst_n``, scan
         ports of tiles 4 to 7 and of the top's chains 112 to 127
East     ``ring_clk``, ``ring_rst_n``, ring input and output, ``scan_en``
West     None
=======  =====================================================================

Each port is timed as if driven by ``BUFx4_ASAP7_75t_L`` and loaded with
5 fF. The chip's logic at each port must meet the block's budgets, given in
the Brezice-MCR specification, section 10.2.

3 Clocks and resets
===================

The block has two clocks, ``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz), with
no phase or frequency relation between them. The chip may supply them from
unrelated sources. In the shift mode both run at 100 MHz.

Both resets are active low and may be asserted and released asynchronously
at the block's pins, because the block synchronises each in its own domain.
Their minimum low times are given in the Brezice-MCR interface
specification, section 2.2. The ring domain can be reset alone, and the
core domain keeps its state. The core domain can be reset without the ring
domain, but never without its neighbours. Every link sender and every column receiver connected to the block must be held
in reset while ``rst_n`` is low at the block and must leave reset no later
than ``rst_n`` rises (Brezice-MCR interface specification, section 2.3).
After reset a link sender starts with zero credits on every VC and waits for
the block's credits, which come 4 to 16 cycles after ``rst_n`` rises. A
column receiver starts with 8 free places on every port and VC.

4 Layers, bumps and power
=========================

The block uses every metal layer over its whole area, so the chip routes no
wire of its own over it. Inside the block the tiles route their signals on
M2 to M5 and leave M6 over their whole area to the top's wiring, between
their supply straps. The top routes signals on M2 to M7, over the tiles on
M6 and M7. M8 and M9 carry power only.

The block is fed only from bumps on a 48 um grid, with VDD and VSS in a
checkerboard and the first bump centred at (24 um, 24 um) from the block's
origin. The bump at (24 um, 24 um) is VDD. The chip's bump array must
therefore line up with the block's origin on that grid, with the same
polarity, so that every bump lands on the block's M9 straps. The block has
no power ring and no other supply pins. Its IR-drop budget is the whole 3%
of 0.7 V at 1.25 times the power-virus power from the bumps, so the chip's
package and bump drop are outside it.

5 Scan
======

Every flop is on a scan chain of at most 600 flops and one clock. The block
has 128 chains, each from ``scan_in[i]`` to ``scan_out[i]``, numbered as
given in the table below.

================  ===========  ================  ==============================
Bits              Level        Clock             Edge
================  ===========  ================  ==============================
12t to 12t + 10   Tile t       ``clk``           South for t = 0 to 3, north
                                                 for t = 4 to 7
12t + 11          Tile t       ``ring_clk``      As for bits 12t to 12t + 10
96 to 126         Top          ``clk``           South for 96 to 111, north
                                                 for 112 to 126
127               Top          ``ring_clk``      North
================  ===========  ================  ==============================

``scan_en`` high selects the shift mode, in which both clocks must run at
100 MHz. The scan ports are timed in the shift mode only, with 3.0 ns outside
the block on each side.

6 Register ring
===============

The route tables are loaded through the register ring, on ``ring_clk``. The
chip's ring master sends three-byte command frames on ``ring_in_*`` and reads
response frames on ``ring_out_*``, with the formats given in the Brezice-MCR
interface specification, section 7. Hop count 0 addresses the agent and hop
count h from 1 to 8 addresses tile h - 1. The agent takes one command at a
time, so the master waits for each response before it sends the next
command.

Every route table entry resets to port = group, so a block that has not been
loaded sends destination group g to output port g. A table is loaded by
writing addresses 0x00 to 0x3F (minimal ports) and 0x40 to 0x7F (escape
ports) of each tile. A node answers "not ready" while its core domain is in
reset. A master that loads the tables after a reset reads the agent's
identifier (0x4D at address 0x00) to check the ring, and repeats every
command that was answered "not ready". An entry may be rewritten while traffic runs, and a
packet whose splits are in progress may then use either value.

The agent and each tile also hold error counters and flags, listed in the
Brezice-MCR interface specification, sections 7.4 and 7.5, which the master
can poll.

7 Status
========

Sign-off has not been run yet at either level, so none of the views above is
signed off. The table of targets against measured results is in the README.
