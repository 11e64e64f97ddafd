..
   ===========================================================================
   spec.rst           Specification of Brezice-MCR
   ===========================================================================

===========================
Brezice-MCR specification
===========================

Brezice-MCR is the multicast destination-set replicator for eight input ports
of a 64-port dragonfly router. A packet that arrives on one of the block's
eight links is copied once for every output port that its destination groups
map to, and the copies leave on the chip's eight 128-bit column buses. The
block is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C),
with hold also met at the fast corner (FF, 0.77 V, 0 C), and it has no macros.
Ports, registers and their cycle timing are given in the Brezice-MCR interface
specification, and the grant and column rules in the Brezice-MCR top
microarchitecture. Every figure below that is not read from the kit is an
estimate or a derivation, unless the run that measured it is named.

1 Levels
========

The block is eight identical hardened tiles and a top level. The levels are
listed in the table below. The module name is also the sign-off name.

======  ===============  =======================  ==========  ===========  ===========
Level   Module           Copies                   Planned     Synthesized  Placed
======  ===============  =======================  ==========  ===========  ===========
Tile    ``mcr_tile``     8, ``u_tile0`` to        24,000      18,535       23,735
                         ``u_tile7``
Top     ``brezice_mcr``  1                        16,000      36,517       58,604
Block   ``brezice_mcr``  1, with its eight tiles  208,000     184,797      248,484
======  ===============  =======================  ==========  ===========  ===========

The planned counts were estimates. The synthesized counts are the cells of
the synthesis netlists of release 1.0, and the placed counts the instances
of its final layouts T5 and P19 with ECO E5, without fill, tap and decap
cells (with them the tile has 48,548 and the top 132,532). The tile's
synthesis gave fewer cells than planned because most of its flops are wide
scan flops (6,635 of 18,535 cells), and the layout added 5,200 clock, repair
and hold buffers. The tile now also holds the output register and tags of
its column output buffer (section 5.3), 176 flops more, and its RTL has
6,815 flops. Its synthesis with them gives 18,792 cells (sign-off run S33 on
layout T6). The top's own logic grew with the column store's
slots in the switch, the four-entry request queues and the merge stages over
each tile column (microarchitecture of the top), and in layout 22,944 of its
instances are buffers, most of them on the switch buses that cross the block
(section 11.4).

The parameters are listed in the table below. The top never overrides the
tile's parameters.

================  =======  ========  ========================================
Parameter         Value    Range     Sets
================  =======  ========  ========================================
``CREDIT_INIT``   8                  Reset value of every output credit count
``COLUMN_DEPTH``  8                  Flits in each column output buffer
``BRANCH_DEPTH``  8        5 to 8    Entries in the tile's branch queue
================  =======  ========  ========================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Two clocks enter the block, and they are asynchronous to each other in every
mode. They are given in the table below.

==============  ==========  ==========  ==============  ====================
Clock           Functional  Scan shift  Setup, hold     Domain
                                        uncertainty
==============  ==========  ==========  ==============  ====================
``clk``         1.0 ns      10 ns       30 ps, 10 ps    Datapath, switch,
                                                        registers
``ring_clk``    10 ns       10 ns       30 ps, 10 ps    Register ring
==============  ==========  ==========  ==============  ====================

Signals cross between the domains only through ``mcr_sync2`` (two flops per
bit) and through the ring node's four-phase handshake, whose data is held
while the request is up. Every crossing is bounded by ``set_max_delay`` of
1.0 ns.

2.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the block pins. The top synchronises each one
in its own domain with an ``mcr_sync2`` whose own reset is tied high, and
delivers it to its own registers and to all eight tiles through register
pipelines of equal depth, so the whole block leaves reset in the same cycle. At
the tile pins both resets are synchronous to their clocks. Every reset inside
the block is synchronous, because no ASAP7 scan flop has an asynchronous one.

The minimum reset lengths are those of the Brezice-MCR interface
specification, section 2.2. What each one must clear is given in the table
below.

==============  ===============================  ==============================
Reset           Minimum low time                 Must clear
==============  ===============================  ==============================
``rst_n``       64 cycles of ``clk`` and 4       Synchroniser, distribution
                cycles of ``ring_clk``           pipeline, every gated group
                                                 and the ring side of an open
                                                 handshake
``ring_rst_n``  8 cycles of ``ring_clk``         Synchroniser, distribution
                                                 pipeline, handshake release
==============  ===============================  ==============================

A reset of one domain alone has the effect given in the table below.

==============  ===============================  ==============================
Reset alone     Clears                           Leaves running
==============  ===============================  ==============================
``rst_n``       Flits, bitmaps, branches,        Ring agent and ring nodes.
                requests, grants, credit counts  A command whose handshake is
                and error counters. Route        open is answered "not ready",
                tables return to port = group.   and a write in it may or may
                                                 not have taken effect.
``ring_rst_n``  Ring agent and ring nodes, to    The core domain. A command in
                idle.                            flight is lost without a
                                                 response. A write that the
                                                 core had taken completes.
==============  ===============================  ==============================

The block's credit state assumes empty neighbours, so every link sender and
column receiver must be reset whenever ``rst_n`` is low at the block
(Brezice-MCR interface specification, section 2.3). In the testbenches a core
reset alone means ``rst_n`` without ``ring_rst_n``, with the bench's own link
senders and column receivers reset alongside.

2.3 Modes
---------

In the functional mode (``func``) ``scan_en`` is 0. In the shift mode
(``shift``) ``scan_en`` is 1 and both clocks run at 100 MHz. Each level has
one set of constraints per mode. Clock gating is used for the register
groups that the tile and top microarchitecture documents list as gated
(section 8 of the tile's, section 4 of the top's). The groups left ungated
are listed there with their reasons, mostly control registers that load in
most cycles or hold a few bits. The gate is the kit's ``ICGx1_ASAP7_75t_L``, instanced
only inside ``mcr_clock_gate``, whose enable is ORed with its domain's reset
so that a gated group takes its reset value, and whose test enable is
``scan_en``.

3 Flits and packets
===================

A flit is 128 bits and a packet is one to three flits, framed by ``head`` and
``tail``. VCs 0 and 1 are minimal and use the minimal route, and VCs 2 and 3
are escape channels and use the escape route. A header holds the destination
bitmap in bits 63:0, the packet length (1 to 3) in bits 65:64, forwarded
fields in bits 111:66 and a CRC-16 over bits 111:0 in bits 127:112. The
CRC's polynomial, start value and check values are given in the Brezice-MCR
interface specification, section 1.1.

The length field is carried by every request of the packet to the grant
stage and the column slice, which space their grants by it. It is covered by
the CRC, and a length of 0 is a format error, dropped and counted like an
empty bitmap.

Inside the tile a flit is stored as a 137-bit SEC-DED codeword (128 data and
9 check bits). The bitmap of each stored header is also kept, unprotected,
in a 64-bit register of its slot, written from the link register, so that the
destinations never depend on the protected copy.

4 Tile
======

4.1 Units
---------

The tile serves one input link. Its units are listed in data-flow order in
the table below, with their main state (estimates at ``BRANCH_DEPTH`` = 6).

===============  ===============================================  ==========
Unit             Function                                         Flops
===============  ===============================================  ==========
Link input       Registers the link, checks a header's CRC,       134
                 bitmap and length, encodes SEC-DED
Flit buffer      4 VCs by 3 slots of 137 bits, one write port     1,644
                 and two read ports (header and payload)
Slot bitmaps     4 VCs by 3 slots of 64 bits, written from the    768
                 link register
Route table      64 entries of a 6-bit minimal and a 6-bit        768
                 escape port, reset to port = group
Split engine     One pending bitmap per VC, one split a cycle     256
                 over all VCs
Header rewrite   Subset bitmap and new CRC-16 on the corrected    260
                 stored header, two stages
Branch queue     ``BRANCH_DEPTH`` entries of rewritten header,    840
                 port, VC and length, one reserved for each
                 escape VC
Output stage     One request per branch, grant register, sends    170
                 each granted branch header first
Credit return    Owed-credit count per VC, one return a cycle     12
Ring node        On ``ring_clk``, hop-count addressing,           60
                 handshake to the register file
Register file    Route table access, error counters, injection    60
Column store     Eight 131-bit slots, eight 5-bit tags, the read  1,224
                 multiplexer and the output register of one
                 column output buffer of the top (section 5.3)
===============  ===============================================  ==========

The total is about 6,200 flops. The built tile has ``BRANCH_DEPTH`` = 8.
The scan chains of its layout T5 held 6,635 flops, and its RTL now holds
6,815 with the column store's output register and tags. Its counts by unit
are given in the tile microarchitecture, section 1, and differ most for the
split engine, the branch queue (1,241) and the ring node (155).

4.2 Split engine
----------------

The split loop closes in one cycle. For the VC chosen in a cycle it isolates
the lowest set bit of the pending bitmap, reads that group's port (minimal or
escape by the VC), compares all 64 entries with that port, writes the subset
to the rewrite and branch queue, and clears it from the pending bitmap. The
VC for the next cycle is chosen from registered state, so no arbitration sits
in the loop.

Each VC has one pending bitmap. When it empties it loads the stored bitmap of
the VC's next packet, and a VC with nothing pending loads straight from the
link register. A second short packet on a VC therefore never overwrites the
first one's destinations. A packet is split only once its tail has arrived,
so the first split of a packet of L flits on consecutive cycles is in cycle
L + 1. A packet that is still arriving holds back only its own VC.

4.3 Branch queue and output stage
---------------------------------

The branch queue keeps one entry for each escape VC, so ``BRANCH_DEPTH`` - 2
entries are open to any VC. Within a VC branches leave in split order. The
output stage raises one request per branch, a one-cycle pulse on
``credit_request_valid[v]`` with its port and length, in the cycle after the
split and in parallel with the header rewrite. At most four requests of one
VC are ungranted at a time, so an escape VC with a fifth entry holds its
request until a grant arrives. A granted branch is always sent, header first
and then its payload on consecutive cycles. It never waits for the column,
because the column's room is reserved at grant, and never for payload,
because its packet was complete before the split.

The tile's latency from a header on the link pins to its first branch header
on the branch pins is L + 7 cycles for a packet of L flits on consecutive
cycles, 8, 9 or 10 cycles, given cycle by cycle in the Brezice-MCR interface
specification, section 4.4.

5 Top
=====

5.1 Units
---------

The top's units are listed in the table below, with their flop counts
(estimates).

======================  ======  ====================================  ==========
Unit                    Copies  Function                              Flops
======================  ======  ====================================  ==========
Reset synchronisers     2       One per clock, with equal-depth       60 in all
                                pipelines to the tiles and the top
Grant stage             8       Queue of 4 requests per VC, at most   186 each
                                one offer a cycle, follower offers,
                                offers spaced by their length, VCs
                                deferred after a credit refusal,
                                VCs passed over at a column
Route queue             8       8 entries of the granted branches'    34 each
                                columns, steers its tile's flits
Switch input register   8       Registers the tile's flit and its     139 each
                                one-hot column target, in the route
                                queue
Column slice            8       32 credit counts, 8 offer registers,  491 each
                                arbiter with holder, turns, waiting
                                ages, deferred VCs, pending marks,
                                a room lock and a credit
                                reservation, column
                                merge, pointers and output valid
                                bit of a FIFO of ``COLUMN_DEPTH``
                                flits whose slots, tags and output
                                register lie in a tile
Ring agent              1       On ``ring_clk``, one outstanding      90
                                command, time-out of 256 cycles,
                                own registers
======================  ======  ====================================  ==========

The slots, tags and output registers of the eight column output buffers,
9,792 flops (8 columns by 1,224), lie in the tiles' column stores (section
5.3). The top keeps the pointers and the output valid bit of each buffer,
and its RTL holds about 7,500 flops. Its synthesis with the registers and
tags in the tiles gives 50,626 cells, 48,448 with the 2,161 buffers, 9 ties
and 8 tiles aside, and 7,504 flops (run P44). With only the slots in the tiles, the top's synthesis gave 42,758
cells and 6,952 flops (Column store in the tiles and layout), against
47,413 cells and 15,336 flops with the slots in the top (Block layout with
scheduled column writes, run P2). With the arbitration after release 1.0
(passed VCs, pending marks, the room lock and the credit reservation), and
the output registers and tags still in the top, its synthesis gave 50,051
cells and 8,912 flops, with a timing estimate that misses the clock by
56 ps (commit 2e1083b, run R5), and 48,962 cells with buffers and ties
aside, above the sign-off's limit of 48,000. The grant stage count above
adds the new registers to the earlier estimate by hand, and the slice
count is that of the RTL.

5.2 Path
--------

A header's first branch reaches the column bus L + 9 cycles after it is on
the block's link pins, for a packet of L flits on consecutive cycles: 10, 11
or 12 cycles for L = 1, 2 or 3, against the limit of 12. The registers of that
path are given in the Brezice-MCR top microarchitecture, section 1. The offer
crosses the block in cycle L + 3 and the grant in cycle L + 5, each registered
at both ends.

Every arrival at a column is known at grant. A grant stage spaces its offers
by their length, and a slice grants nothing for L - 1 cycles after a grant of
L flits. A packet granted by a decision in cycle d is in its tile's switch
input register in cycles d + 4 to d + 3 + L, and at most one tile writes a
column in any cycle. Each column buffer is therefore a FIFO with a single
write port.

5.3 Column store
----------------

The slots, the place tags and the output register of each column output
buffer lie in the tiles. The slots were moved there because the top's
channels could not hold them and route the switch buses as well (design
review row S14), and the tags and the output register because the slices
with them overfilled the north channel (design review row 25). Tile k of the
bottom row holds the store of column 2k, and tile k + 4 that of column
2k + 1, so both columns over a tile column are stored in that column's two
tiles. The top keeps each column's pointers, the output valid bit
(``col_valid``) and ``col_ready``. What the store does at its ports is given
in the Brezice-MCR interface specification, sections 3 and 4.6, and its port
budgets in section 10.1.

The signals between a slice and its store are given in the table below. The
slice drives the store's inputs from its registers, its column input and
``col_ready``, and they reach the store's registers without a register of
their own at the tile's pins. The store's outputs come from its output
register and form the column bus.

==============================  ==============================  =====================
Signals                         From                            To
==============================  ==============================  =====================
``fifo_in``, ``fifo_write``     Merge stage of the column over  Slot registers, and
                                the store's tile column, from   the output register
                                the eight switch input          through the bypass
                                registers
``fifo_read``, ``fifo_empty``   Pointer registers of the        Read multiplexers of
                                slice, through a compare for    the slots and tags
                                ``fifo_empty``
``fifo_tag_write``,             Registered grant of the slice,  Tag registers
``fifo_tag_in``                 through a compare with the
                                place for ``fifo_tag_write``
``fifo_load``                   Output valid register of the    Clock gate of the
                                slice, inverted and ORed with   output register
                                ``col_ready``
``fifo_out``, ``fifo_tag_out``  Output register of the store    ``col_data``,
                                                                ``col_head``,
                                                                ``col_tail``,
                                                                ``col_poison``,
                                                                ``col_port`` and
                                                                ``col_vc`` pins
==============================  ==============================  =====================

The wires of slices 2 to 7, which lie in the north channel, cross the upper
tile row on M7, the only vertical layer over the tiles, about 85 um to a
store in the upper row and about 100 um to one in the lower row. Slices 0
and 1 lie in the west vertical channel beside tiles 0 and 4, which hold
their stores (section 6.5), so their wires run along the central channel to
the store's pins. ``col_ready`` comes down from the column's pin on the
north edge to the slice and goes on to the store as ``fifo_load``. The
column bus runs from the store's pins to the column's pins over the upper
tile row, up to about 190 um for a store in the lower row.

6 Floorplan
===========

6.1 Tile outline
----------------

The tile is square. Its side is derived in the table below from a mean cell
area that is an assumption, to be replaced by the first synthesis's figure
at RTL freeze.

==================================  =========================================
Quantity                            Value
==================================  =========================================
Instances                           24,000 (estimate)
Mean cell area (assumption)         0.14 um², from about 5,000 scan flops of
                                    0.36 um² (``SDFHx1``) and 19,000 other
                                    cells of about 0.08 um²
Cell area                           3,360 um²
Starting utilization                52%
Core area                           6,460 um²
Side                                80.4 um, set to 297 rows of 0.27 um
Outline                             80.19 um by 80.19 um (1,485 sites by
                                    297 rows)
==================================  =========================================

The flow sets the side from the synthesized cell area at 52% with a core
margin of 1.08 um, rounded to the nearest multiple of 2.16 um. The first
synthesis gave 2,998.6 um² of cells (16,352 cells) and a side of 77.76 um
(Tile outline on eight rows, run O1). With the column store the cells of run
T5 took 3,417.6 um², which gives 83.23 um, set to 84.24 um (39 groups of
eight rows) with a core of 82.08 um and a starting utilization of 50.7%. The
column store's output register and tags add 176 flops, and the side stays
84.24 um as long as the cells take less than 3,596 um², above which it
rounds to 86.40 um. The tile with them took 4,313.7 um² of cells in layout
T6 (sign-off run S33), so the side stays 84.24 um. Figures below that follow from the assumed outline are
estimates, and those of the built tile are given where a run measured them.
The tile routes signals on M2 to M5. In the tile's own frame the origin is
the south-west corner, and the north edge of the built tile is at y = 84.24
um.

6.2 M6
------

The tile leaves M6 to the top over its whole area. A signal blockage on M6
covers the whole tile and spares only the supply straps, and every M6 strap
is a tile pin. The tile's abstract has no M6 obstruction, so the top routes
its horizontal wires on M6 anywhere over the tiles, between the straps. The
straps of the built tile are given in the table below, with y in the tile's
own frame (run T5). Every strap is 0.288 um wide, and the VDD and VSS straps
of a pair are 0.096 um apart.

============================  ==============================  =======  =====
Straps                        Place                           Pitch    Pairs
============================  ==============================  =======  =====
South of the middle           y = 1.45 to 39.92 um, over the  5.4 um   8
                              core width
Second set, midway between    Over the rows of the split      5.4 um   6
the first                     engine, y = 4.15 to 31.82 um
North half                    y = 45.49 to 80.18 um, full     8.50 um  5
                              tile width
============================  ==============================  =======  =====

A vertical cut through a tile crosses 1,316 M6 tracks (84.24 um at the
kit's pitch of 0.064 um). A strap takes the tracks within the kit's spacing
of 0.072 um to a wide wire, so each pair takes 13 or 14 tracks, the 19 pairs
take about 252. ``scripts/m6_share.py``, which takes the kit's spacing of
0.072 um to wide wires and 0.032 um to narrow ones, counts 235 tracks under
the strap pins of layout T5 and 1,081 left to the top over every tile.

The specification's floorplan targets give the top a third of M6 over the
tiles, so this is a deviation from them, and the target is listed as open.
It was taken because the top's horizontal wiring did not fit in a band.
Three attempts at a smaller share failed at the placement stage's global
route: a band of half the tile's height (run P7, below), a band of a third
(run P21) and nine tracks of every 24 over the whole tile (run P22), the
last two on the frozen top (section 11.4). Three organizations of the
switch for a third, runs P23 to P25, did not route either (section 11.5).
``make tile-m6-share`` measures
the share that the tile's abstract leaves to the top, 82.1% of the 1,316
tracks on layout T5, against the plan's 30% to 34%. In the placement-stage global route
of run P7, with a band of half the tile's height, about 1,600 horizontal top
wires crossed the cut through tile column 1 against about 1,600 tracks in
the central channel and the two half bands, and the route overflowed by
83,733 (Column store in the tiles and layout). With M6 open over the whole
tile (run P9) the router's M6 resource rose from 946,545 to 1,354,577 and the
overflow fell to 22,922. The tile itself met timing with its signals on M2
to M5. The final report of its layout, run T5, gave +22.2 ps of setup slack
at the slow corner, 4,402 um² of cells, 0 routing violations and 0 antenna
faults. These are the flow's figures, not the sign-off command's.

6.3 Tile placement
------------------

Data flows from west to east. The place of each unit is given in the table
below.

============================================  ================================
Unit                                          Place
============================================  ================================
Link input and SEC-DED encoder                West edge, at the link pins
Flit buffer and slot bitmaps                  Western half
Route table and split engine                  South half, under the denser
                                              M5 and M6 straps, up to 48% of
                                              the core height
Header rewrite, branch queue, output stage    Towards the east edge
Ring node, register file, request logic       Along the north edge
Column store                                  No region of its own. Its pins
                                              are in the middle of the north
                                              edge.
============================================  ================================

The tile's pins are on the edges given in the table below.

=====  ========================================================================
Edge   Pins
=====  ========================================================================
West   ``link_valid``, ``link_head``, ``link_tail``, ``link_vc``,
       ``link_flit``, ``link_credit``
East   ``branch_valid``, ``branch_head``, ``branch_tail``, ``branch_poison``,
       ``branch_data``
North  ``credit_request_*``, ``credit_grant_*``, ``ring_in_*``,
       ``ring_out_*``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``fifo_write``, ``fifo_in``,
       ``fifo_read``, ``fifo_empty``, ``fifo_load``, ``fifo_tag_write``,
       ``fifo_tag_in``, ``fifo_out``, ``fifo_tag_out``
=====  ========================================================================

The ``clk`` pin is at the middle of the north edge, on the M5 track nearest
it (x = 42.11 um in the built tile). The column store's pins lie within 18
um either side of it, where the pin ranges of the two columns over a tile
column meet, so that the merges of both can sit over them. ``fifo_write``,
``fifo_read``, ``fifo_empty``, ``fifo_load``, the tag pins and bits 0 to 65
of ``fifo_in`` and ``fifo_out``, alternating, are west of ``clk``, and bits
66 to 130 east of it, with 0.5 um either side of ``clk`` left free. The
credit, core reset and scan input pins lie west of the store's pins, and the
ring, ``scan_en`` and scan output pins east of them.

6.4 Block outline
-----------------

The block is two rows of four tiles with a central channel between the rows,
a vertical channel at both ends and between every two tiles, and a north
channel along the north edge. Every channel is at most 12 um wide. The tiles
of the bottom row touch the south edge. The column slices, less their
merges, lie in the north channel and in the west vertical channel (section
6.5). The slices were moved out of the central channel, and the slots of the
column buffers into the tiles, because the switch buses need the central
channel's wiring (Column store in the tiles and layout, runs P4 to P7). The
tile height is a whole multiple of 2.16 um (eight rows), so that the
mirrored top row is on the row grid and on the M4 tracks at once. The
floorplan may narrow a channel by whole sites or rows to put the tile pins
on their tracks, and the figures that follow from the origins (sections 7.4
and 8) then move with them.

The bottom row is placed R0 and the top row MX, so that every tile's north
edge, with its north pins, faces the central channel. The origin of each
placement follows from the tile outline and the channel widths, and the
floorplan step finds it by query on the tile's abstract, so that the tile
is on the site grid with its pins on their tracks. With the 84.24 um tile
(run P9) the die is 395.604 um by 192.24 um. The tile columns start at
x = 11.664, 107.568, 203.472 and 299.376 um and the top row at
y = 96.12 um. The vertical channels are 11.664 um wide (11.988 um at the
east end), and the central and north channels 11.88 um.

The arrangement is sketched below.

.. code-block:: text

    north: column buses, credit returns, clk, rst_n, top-row scan
   +------------------------------------------------------------+
   |    |  north channel: column slices 2 to 7, in sixths       |
   |    +--------+----+--------+----+--------+----+--------+----+
   | s1 | tile 4 | ch | tile 5 | ch | tile 6 | ch | tile 7 | ch |
   |    |  (MX)  |    |  (MX)  |    |  (MX)  |    |  (MX)  |    |  east: ring,
   |----+--------+----+--------+----+--------+----+--------+----|  ring_clk,
   |  central channel: repeaters, clock root, agent             |  scan_en
   |----+--------+----+--------+----+--------+----+--------+----|
   | s0 | tile 0 | ch | tile 1 | ch | tile 2 | ch | tile 3 | ch |
   +----+--------+----+--------+----+--------+----+--------+----+
    south: links, link credits, bottom-row scan

The block's pins are on the edges given in the table below.

=======  ======================================================================
Edge     Pins
=======  ======================================================================
South    ``link_*`` and ``link_credit``, with tiles k and k + 4 in the x span
         of tile column k, and ``scan_*`` of tiles 0 to 3 and of the top's
         chains 104 to 115
North    ``col_*``, ``col_ready`` and ``credit_*``, with column c in the c-th
         eighth of the edge (x = 49.45c to 49.45(c + 1) um in run P9),
         ``clk`` and ``rst_n`` at the middle, and ``scan_*`` of tiles 4 to 7
         and of the top's chains 116 to 127
East     ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
         ``scan_en``
=======  ======================================================================

6.5 Top placement
-----------------

The top's units are placed as given in the table below. Each unit is held in
a region of its own during global placement.

=============================  ==============================================
Unit                           Place
=============================  ==============================================
Merge stage of column c over   East half of the vertical channel east of
tile column k                  tile column k, in a band of its own: the even
                               columns in four bands below the grant stages,
                               the odd columns in four above them, column 0
                               or 1 nearest the central channel
Column slices 0 and 1,         West vertical channel, which carries only the
without their merge stages     links of tiles 0 and 4, beside the tiles that
                               hold their stores: slice 0 beside tile 0, from
                               the south edge to the central channel, and
                               slice 1 beside tile 4, from the central
                               channel to two rows short of the north edge
Column slice c of 2 to 7,      North channel, in the (c - 1)-th of six equal
without its merge stages       parts from the west channel to the east edge
                               (63.99 um each in run P9's die), within 100 um
                               of column c's pins, and the north ends of the
                               two nearest vertical channels for what the
                               part cannot hold
Grant stage, route queue and   End of the vertical channel east of tile t
switch input register of t     next to the central channel, where the tile's
                               branch bus comes out, the bottom row's in the
                               channel's south part and the top row's in its
                               north part
Repeaters of the switch buses  Four rows along the middle of the central
                               channel, left out of every region
Reset synchronisers            Centre of the central channel
Clock root                     Centre of the central channel, (197.80,
                               90.18) um in run P9
Ring agent                     East end of the central channel
Link and branch buffers        Vertical channels
=============================  ==============================================

Links run from their pins to the tiles' link registers through buffers only,
and the column buses leave from the output registers in the tiles' column
stores. Each vertical channel carries the links of the tiles east of it and
the branch buses of the tiles west of it, about 590 vertical wires at most
against 749 M3, M5 and M7 tracks in 11.664 um, with M7 over the tiles
besides.

The top's area in the placements with the column store is given in the table
below (Column store in the tiles and layout).

==========================================  ==================================
Quantity                                    Value
==========================================  ==================================
Rows of the channels                        18,422 um²
Cells of the top, run P4                    5,988 um² (33%)
Cells of the top, run P7                    5,786 um² (31%)
Cells of the top with the slots             12,556 um²
==========================================  ==================================

The top's area in all no longer limits it, but the density of the slices
and the horizontal wiring (section 11.4) do. With the arbitration after
release 1.0 each slice placed 484.7 um² of cells in its eighth of the north
channel at a fill of 0.85, with its output register and tags beside the
store in the central channel (run P35), and detailed routing stopped with
3,639 violations in the north channel, most of them between the slices' own
nets on M2 and M4 (run P37). The output registers and tags were then moved
into the tiles, and the slices spread over the west channel and sixths of
the north channel (design review row 25). The top's cells and the fill of
The top's cells in this placement take 6,861.0 um² of the channels'
18,421.9 um² of rows (37%), and each slice places 506.3 um² in its box,
which it fills to 54% (slice 0), 47% (slice 1) and 71% (slices 2 to 7) (run
P44).

6.6 Routing layers
------------------

The use of each layer is given in the table below. The tile's signals route
on M2 to M5 and the top's on M2 to M7.

=====  ==========  ==============================================================
Layer  Direction   Use
=====  ==========  ==============================================================
M1     vertical    Tile and top cells, rails
M2     horizontal  Tile and top signals, rails
M3     vertical    Tile and top signals
M4     horizontal  Tile and top signals
M5     vertical    Tile signals and straps, top signals in the channels
M6     horizontal  Tile straps only, which are pins. Top signals over the whole
                   of every tile, between the straps, and in the channels.
M7     vertical    Top signals and straps, over the tiles and in the channels
M8     horizontal  Power only, strap pairs every 6 um, one on each bump row
M9     vertical    Power only, strap pairs every 6 um, one on each bump
                   column
=====  ==========  ==============================================================

7 Power grid and IR drop
========================

7.1 Budget
----------

The static drop on each rail must stay within 3% of 0.7 V at 1.25 times the
power-virus power, at every tile placement and at the top. The tile's and
the block's sign-off runs solve the drop at the virus power only. Static
drop is linear in the load current, so the drop at 1.25 times the virus
power is the solved drop times 1.25, and no run solves at that power. The
limit at the virus power is therefore 2.4%. It is shared between the
levels, whose drops add, as given in the table below.

=========================================  ==================  ==================
Part                                       At the virus power  At 1.25 times the
                                                               virus power
=========================================  ==================  ==================
Whole drop, at each placement and at the   2.4% (16.8 mV)      3.0% (21.0 mV)
top
Tile, from its M6 pins to its cells        0.8% (5.6 mV)       1.0% (7.0 mV)
Top, from the bumps to the tile pins and   1.6% (11.2 mV)      2.0% (14.0 mV)
the top's cells
=========================================  ==================  ==================

Sign-off holds each level to its share at the virus power.
``make block-ir-placements`` holds the sum of the two levels at every
placement, and the top's own drop, to 3% at 1.25 times the virus power.

7.2 Bumps
---------

The bumps are the only feed points. They form a 48 um grid with the first
bump centred at (24 um, 24 um) from the die origin, VDD and VSS in a
checkerboard. Bump (i, j) at (24 + 48i, 24 + 48j) um is VDD when i + j is
even and VSS when it is odd. The die holds 8 columns (x = 24 to 360 um) and 4
rows (y = 24 to 168 um), 16 VDD and 16 VSS bumps. They are given to sign-off
as points on the M9 straps under each bump.

7.3 Grids
---------

The tile grid has M1 and M2 rails on every row, vertical M5 straps and
horizontal M6 straps. The M5 straps are VDD and VSS pairs at a 5.4 um pitch
(0.12 um straps, 0.072 um apart), with a second set midway between them over
the split engine. The M6 straps are those of section 6.2: pairs at a 5.4 um
pitch south of the middle with a second set midway over the split engine,
and five full-width pairs 8.50 um apart in the north half, where no denser
straps are needed. Every tile M6 strap is a pin, and the top's M6 wires run
between them.

The top grid has M7 straps, shared with signals, that reach down to the
tiles' M6 pins and to the rails of the channels, and M8 and M9 pairs of 1.8
um straps 1.0 um apart every 6 um, an eighth of the bump pitch, one pair on
each bump row and column. The M7 pairs repeat every 5.994 um, a sixteenth
of the tile column pitch. Each vertical channel holds two of them, a quarter
of the channel in from either edge, with straps 0.288 um wide, and the
fourteen over each tile column have straps 0.544 um wide. The straps of
each pair are 0.32 um apart. The rails of the top's cells then run at most
3 um to a via stack, and each tile M6 strap meets a pair every 6 um.

The grid was reached in the steps given in the table below. Each drop is
the top's static drop at the virus power, with every tile drawing its own
7.729 mW through the top's grid, from block sign-off runs with the bumps as
the only sources.

===================================================  =============  =========
Grid                                                 Drop VDD, VSS  Run
===================================================  =============  =========
M7 pairs every 12 um, one in each channel; M8 and     3.21%, 3.20%   B5
M9 pairs of 1.6 um every 12 um
As above, with wide M7 pairs every 6 um and two in    not routed     P18
each channel, and M8 and M9 pairs of 1.8 um every
6 um
Narrow M7 pairs in the channels (this grid, layout   1.13%, 1.38%   B6
P19 with ECO E5)
===================================================  =============  =========

With wide pairs in the vertical channels (run P18), detailed routing
stopped converging in vertical channels 2 and 3, mostly on M6, where the
stacks of four wide straps left the channel's horizontal wires too little
room. In run P9 the column slices' eighths of the north channel were
centred at x = 24.73 + 49.45c um, 0.7 to 10.9 um east of the bump columns
(x = 24 + 48c um). Slices 2 to 7 now take sixths of it centred at
x = 43.66 + 63.99(c - 2) um.

7.4 Bumps seen by each placement
--------------------------------

The tile pitch of 95.904 um is 0.096 um short of two bump pitches, so each
tile column sees the bump columns 0.096 um further east in its own frame
than the column before it. The die of 192.24 um puts two bump rows over each
tile row. The bumps over each placement of layout P19 (sign-off run B6),
the same as in run P9, are given in the table below, as printed by
``scripts/bump_offsets.py`` from the placed DEF and the tile's LEF, in the
tile's own frame (the MX tiles read unmirrored).

============  ==================================================================
Instance      Bumps over the tile, (x, y) in um
============  ==================================================================
``u_tile0``   VDD (12.34, 24.00), VSS (12.34, 72.00), VSS (60.34, 24.00), VDD (60.34, 72.00)
``u_tile1``   VDD (12.43, 24.00), VSS (12.43, 72.00), VSS (60.43, 24.00), VDD (60.43, 72.00)
``u_tile2``   VDD (12.53, 24.00), VSS (12.53, 72.00), VSS (60.53, 24.00), VDD (60.53, 72.00)
``u_tile3``   VDD (12.62, 24.00), VSS (12.62, 72.00), VSS (60.62, 24.00), VDD (60.62, 72.00)
``u_tile4``   VSS (12.34, 12.36), VDD (12.34, 60.36), VDD (60.34, 12.36), VSS (60.34, 60.36)
``u_tile5``   VSS (12.43, 12.36), VDD (12.43, 60.36), VDD (60.43, 12.36), VSS (60.43, 60.36)
``u_tile6``   VSS (12.53, 12.36), VDD (12.53, 60.36), VDD (60.53, 12.36), VSS (60.53, 60.36)
``u_tile7``   VSS (12.62, 12.36), VDD (12.62, 60.36), VDD (60.62, 12.36), VSS (60.62, 60.36)
============  ==================================================================

Every tile sees two VDD and two VSS bumps, and the four tile columns see
them within 0.29 um of each other. The bottom row sees its bumps at y = 24
and 72 um and the top row at y = 12.36 and 60.36 um, so the two rows still
differ. In the first placed block, with a tile of 77.76 um (Block placement,
runs R1 to R4), the top row saw half the bumps of the bottom row and
``u_tile7`` had no VSS bump over it.

A placement's drop at a tile cell is the tile's own drop there, from the
tile's run fed at its pins, plus the top's drop at the tile's supply
terminal, from the block's run fed at the bumps. The block's run reports
one such terminal for each tile and rail, at the tile's centre, so the
top's part is one figure for the whole tile, and the bump offset moves that
figure but not the place of the worst point. The bump offset is the grid
point nearest the tile's origin in the tile's own frame, with the net of
its bump. The worst drop at each placement and at the top is given in the
table below, at 1.25 times the virus power against the 3% of section 7.1,
from ``make block-ir-placements`` on block sign-off run B6 and tile
sign-off run S10. The figures are the solved drops at the virus power
times 1.25 (section 7.1).

============  ====================  ==================  ================  ================  ================================
Placement     Origin, orientation   Bump offset, um     VDD               VSS               Worst point in the die
                                                                                            (VDD, VSS), um
============  ====================  ==================  ================  ================  ================================
``u_tile0``   (11.664, 0), R0       (12.34, 24.00) VDD  1.36% (9.54 mV)   1.30% (9.12 mV)   (38.50, 82.89), (38.23, 82.62)
``u_tile1``   (107.568, 0), R0      (12.43, 24.00) VDD  1.43% (10.00 mV)  1.35% (9.43 mV)   (134.41, 82.89), (134.14, 82.62)
``u_tile2``   (203.472, 0), R0      (12.53, 24.00) VDD  1.45% (10.14 mV)  1.37% (9.57 mV)   (230.31, 82.89), (230.04, 82.62)
``u_tile3``   (299.376, 0), R0      (12.62, 24.00) VDD  1.53% (10.68 mV)  1.44% (10.05 mV)  (326.21, 82.89), (325.94, 82.62)
``u_tile4``   (11.664, 96.12), MX   (12.34, 12.36) VSS  1.38% (9.68 mV)   1.39% (9.70 mV)   (38.50, 97.47), (38.23, 97.74)
``u_tile5``   (107.568, 96.12), MX  (12.43, 12.36) VSS  1.42% (9.93 mV)   1.45% (10.16 mV)  (134.41, 97.47), (134.14, 97.74)
``u_tile6``   (203.472, 96.12), MX  (12.53, 12.36) VSS  1.44% (10.06 mV)  1.47% (10.30 mV)  (230.31, 97.47), (230.04, 97.74)
``u_tile7``   (299.376, 96.12), MX  (12.62, 12.36) VSS  1.48% (10.33 mV)  1.57% (11.01 mV)  (326.21, 97.47), (325.94, 97.74)
Top           (0, 0)                (24.00, 24.00) VDD  1.41% (9.90 mV)   1.73% (12.10 mV)  (395.17, 60.75), (389.75, 92.88)
============  ====================  ==================  ================  ================  ================================

At the virus power the placements lie between 1.04% and 1.26% and the top
at 1.13% on VDD and 1.38% on VSS, against 2.4%. The largest, ``u_tile7`` on
VSS, leaves 1.43% of the 3% at 1.25 times the virus power. In the tile's
frame every placement has its worst point at (26.84, 82.89) um on VDD and
(26.57, 82.62) um on VSS, in the top row of cells among the port buffers of
the north edge (``output584``, ``input125``), 2.7 um north of the last of
the five full-width M6 pairs (y = 80.18 um). The MX tiles turn that edge to
the central channel. The tile's own part is 0.64% on VDD and 0.62% on VSS
at the virus power. The top's part is 0.43% to 0.64% and grows from west to
east, most in the east column (``u_tile3`` and ``u_tile7``), beside the 35
um of die east of the last bump column. The top row of tiles, with its bump
grid at y = 12.36 um in its own frame and a VSS bump there, takes 0.07% to
0.11% more on VSS than the bottom row at the virus power. The top's own
worst points lie at the east edge of the die on VDD and in the east
channel, where it meets the central channel, on VSS.

The changes that cleared the drop are given in the table below, with the
runs before and after each, at the virus power. The top figures are the
top's own drop on VDD and VSS.

=====================================  ================  ================  ==================
Change                                 Before            After             Runs
=====================================  ================  ================  ==================
Top: M8 and M9 pairs every 12 um,      4.89%, 5.20%      2.58%, 2.63%      B2 (P13), B3 (P14)
where there was one on each bump row
and column, tiles drawing no power
Top: M8 and M9 pairs of 1.8 um every   3.21%, 3.20%      1.13%, 1.38%      B5 (P14), B6 (P19)
6 um, M7 pairs every 6 um with two
narrow pairs in each vertical channel
(section 7.3), each tile drawing
7.729 mW
The same change, at each placement,    1.74% to 2.23%    1.04% to 1.26%    B5 with S8, B6 with
top plus tile                                                              S10
=====================================  ================  ================  ==================

The second sets of M5 and M6 straps over the split engine (section 7.3)
were in the tile's grid before its first routed layout (Routed tile and
timing, runs F1 and F2). The full-width M6 pairs of the north half answer
row 12 of the Brezice-MCR design review, in which the M6 band, then a third
of the tile's height and fed through M5 from one side, dropped about 33 mV.
No tile run was made without either, so the records give no drop before
them. The tile's drop then followed its power: 0.46% at 5.02 mW (S2), 0.51%
at 5.58 mW (S3), 0.40% at 4.83 mW (S4) and 0.64% on VDD and 0.62% on VSS at
7.729 mW with the column store (S7 to S10). The clock buffers were spread
over the tile by releasing the unit regions before the tree (Tile clock
tree, runs C1 to C3). That took the most clock drive in one 4 um bin from
314 to 96 units of buffer strength, and the skew from 60.5 to 13.1 ps. No
drop was solved on C1 or C2, so the records give no drop figure for the
spreading, and every tile drop above is on a spread tree.

The maps are ``runs/images/block_ir_<placement>_<rail>_b6.png`` for the
eight placements (``u_tile0`` to ``u_tile7``, rail ``vdd`` or ``vss``) and
``runs/images/block_ir_top_<rail>_b6.png`` for the top, drawn by the same
check from runs B6 and S10. Each shows the drop at 1.25 times the virus
power on one scale from 0 to 3% (21.0 mV), the tile's outline, the rail's
bumps and the worst point. A placement's map is drawn as placed, so the MX
tiles are mirrored, and the top's map fills each tile with the top's drop
at its terminal.

8 Clock trees
=============

The clock targets are given in the table below.

================================  ===========================================
Target                            Value
================================  ===========================================
Skew within a tile                80 ps limit, 60 ps target
Skew over every register of the   100 ps, measured by flat timing
block
Trunk to the eight tile ``clk``   Within 20 ps of each other
pins
================================  ===========================================

The tile's tree starts at its ``clk`` pin at the middle of the north edge.
Clock buffers are spread over the tile and not bunched under the split
engine, whose current already sets the tile's worst drop. The 20 ps between
the tile's target and its limit is the room that the spreading may spend.

The top's root is at the centre of the central channel, reached from the
``clk`` pin down the middle vertical channel. In run P9 the tile ``clk`` pins
lie at x = 53.77, 149.68, 245.58 and 341.48 um and the root at x =
197.80 um, 0.17 um east of the pins' centre, mostly because the east channel
is 0.324 um wider than the others. The trunk is therefore a near-balanced
H-tree of about 96 um and 48 um branches with a 5.94 um drop to each pin.
The top's registers are placed in the window of the tiles' register
arrivals. A tile target of 60 ps and a trunk of 20 ps leave 20 ps of the
block's 100 ps for the top's own registers. ``ring_clk`` has its own small
tree from the east edge to the agent and the eight tile ``ring_clk`` pins.

9 Test
======

9.1 Scan chains
---------------

Every flop is on a scan chain. A chain holds at most 600 flops of one clock,
and no chain ends on the first stage of a synchroniser. Flops are swapped to
scan flops after the floorplan and stitched by location after the first
global placement. The chains and their ports are given in the table below.
The block's numbering is that of the Brezice-MCR interface specification,
section 5.

======  =========  ==============  ========================  ==============
Level   Chain      Clock           Block port bits           Capacity
======  =========  ==============  ========================  ==============
Tile t  0 to 11    ``clk``         13t to 13t + 11           7,200 flops
Tile t  12         ``ring_clk``    13t + 12                  600 flops
Top     0 to 22    ``clk``         104 to 126                13,800 flops
Top     23         ``ring_clk``    127                       600 flops
======  =========  ==============  ========================  ==============

The tile's RTL holds 6,815 flops, 6,659 of them on ``clk`` and 156 on
``ring_clk``. Its 12 core chains therefore hold 554 or 555 flops each, as
the stitch divides the flops of a clock into chains of equal count. With
only the slots in the column store, 11 core chains held 589 flops each in
the layouts of runs T4 and T5, 11 short of the limit, so the output
register and tags needed the twelfth (design review rows S19 and 25). The
top's RTL holds about 7,500 flops, about 330 for each of its core chains.
In the RTL ``scan_out`` is tied 0 and ``scan_in`` is unread, and the flow
stitches the chains. Each tile's chains reach the block's ports on the die
edge nearest that tile.

9.2 Constraints by mode
-----------------------

Scan ports have their budgets in the shift mode only. In the functional mode
they get a false path with its written reason. In the shift mode the
functional ports keep their functional budgets against the shift clock,
because the scan flop's D pin keeps its setup arc there, so no endpoint is
left unconstrained in either mode. ``scan_en`` carries a core input budget,
but each mode holds it constant by case analysis (0 in ``func``, 1 in
``shift``), so no path from it is timed at sign-off. It reaches the tiles
through a buffer tree from the block's east edge, and a change of it must
settle for a whole ``ring_clk`` period before the next clock edge
(integration notes).

10 Timing budgets
=================

10.1 Tile ports
---------------

Every tile port is registered next to its pin, except the inputs of the
column store, which the top drives from its own registers and which reach
the store's registers without one of their own (section 5.3). The store's
outputs come from its output register. The tile's port budgets are the time
outside the tile, given in the table below. Core ports count from the mean
arrival of ``clk`` at the tile's registers, ``ring_rst_n`` from the mean
arrival of ``ring_clk``, and the ring's data ports from the ``ring_clk``
pin.

=====================================  =========  ==========  ================
Ports                                  Input      Output      Mode
=====================================  =========  ==========  ================
``link_valid``, ``link_head``,         0.05 to                Both
``link_tail``, ``link_vc``,            0.70 ns
``link_flit``
``link_credit``                                   0 to        Both
                                                  0.75 ns
``credit_grant_valid``,                0.05 to                Both
``credit_grant_vc``                    0.70 ns
``credit_request_*``, ``branch_*``                0 to        Both
                                                  0.55 ns
``rst_n``, ``scan_en``                 0.05 to                Both
                                       0.55 ns
``ring_rst_n``                         0.05 to                Both, against
                                       0.55 ns                ``ring_clk``
``ring_in_*``                          0.05 to                Both, against
                                       4.0 ns                 ``ring_clk``
``ring_out_*``                                    0 to        Both, against
                                                  4.0 ns      ``ring_clk``
``fifo_in``, ``fifo_write``            0.05 to                Both
                                       0.55 ns
``fifo_read``, ``fifo_empty``          0.05 to                Both
                                       0.45 ns
``fifo_tag_write``, ``fifo_tag_in``    0.05 to                Both
                                       0.50 ns
``fifo_load``                          0.05 to                Both
                                       0.75 ns
``fifo_out``, ``fifo_tag_out``                    0 to        Both
                                                  0.75 ns
``scan_in``, ``scan_out``              0.05 to    0 to        Shift only
                                       3.0 ns     3.0 ns
=====================================  =========  ==========  ================

Every input is driven by ``BUFx4_ASAP7_75t_L``. Every output is loaded with
5 fF, except ``fifo_out`` and ``fifo_tag_out``, which are loaded with 20 fF
for the M7 wire from a lower-row tile to the north edge. The times that the
budgets leave inside the tile are given in the table below.

=====================================  ======================  =======
Path in the tile                       Derivation              Time
=====================================  ======================  =======
``fifo_in`` through the bypass to the  1.00 - 0.03 - 0.55      0.42 ns
output register
``fifo_read`` and ``fifo_empty``       1.00 - 0.03 - 0.45      0.52 ns
through the read multiplexers, which
fan out to all 131 bits and the tags
``fifo_tag_write`` and                 1.00 - 0.03 - 0.50      0.47 ns
``fifo_tag_in`` to the tag registers
``fifo_load`` to the output            1.00 - 0.03 - 0.75      0.22 ns
register's clock gate
Output register to ``fifo_out`` and    1.00 - 0.03 - 0.75      0.22 ns
``fifo_tag_out``
=====================================  ======================  =======

``fifo_load`` carries ``col_ready`` from its block pin, which has 0.55 ns
outside the block, so it arrives late and drives only the clock gate. The
column bus keeps 0.75 ns outside the tile because it must still cross up to
190 um of M7 to the block's north edge within the block's 0.55 ns
(section 10.3).

10.2 Block ports
----------------

The block's budgets are the specification's limits, given in the table
below. They hold in both modes except the scan ports, and count from the
mean arrival of ``clk``, the ring ports from the ``ring_clk`` pin. Every
port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. The block's
``rst_n`` and ``ring_rst_n`` are asynchronous and go straight to their
synchronisers, so they are bounded like the other crossings.

=============================  ================  ================  ==========
Ports                          Input delay       Output delay      Mode
=============================  ================  ================  ==========
``link_*`` in                  0.05 to 0.50 ns                     Both
``link_credit``                                  0 to 0.55 ns      Both
``credit_*``                   0.05 to 0.40 ns                     Both
``col_ready``                  0.05 to 0.55 ns                     Both
``col_*`` out                                    0 to 0.55 ns      Both
``ring_in_*``                  0.05 to 4.0 ns                      Both
``ring_out_*``                                   0 to 4.0 ns       Both
``scan_in``, ``scan_out``      0.05 to 3.0 ns    0 to 3.0 ns       Shift
=============================  ================  ================  ==========

10.3 Time left to the top's wiring
----------------------------------

The time that each budget leaves to the top's wire and logic is derived in
the table below. The derivation assumes a clock-to-output time of 0.08 ns and
a setup time of 0.03 ns for an LVT scan flop at the slow corner, to be
replaced by the library's figures. It also assumes an offset of at most
0.05 ns between a top register's clock and the mean arrival that a budget
counts from (half of the block's skew limit), and of at most 0.02 ns between
a tile's mean arrival and the block's (the trunk's matching). The 30 ps setup
uncertainty is counted once per path, in the tile's or the block's own check.

=====================================  =============================  =======
Path                                   Derivation                     Top's
                                                                      share
=====================================  =============================  =======
Block ``link_*`` pin to tile pin       0.70 - 0.50 - 0.02 (trunk)     0.18 ns
Tile ``link_credit`` pin to block pin  (1.00 - 0.03 - 0.55) -         0.18 ns
                                       (1.00 - 0.03 - 0.75) - 0.02
Slice grant register to tile           0.70 - 0.08 - 0.05             0.57 ns
``credit_grant_*``
Tile ``credit_request_*`` and          0.55 - 0.03 - 0.05             0.47 ns
``branch_*`` to the top's register
``credit_*`` pins to the slice         1.00 - 0.03 - 0.40 - 0.03 -    0.49 ns
register                               0.05
``col_ready`` pin to the slice's       1.00 - 0.03 - 0.55 - 0.03 -    0.34 ns
valid, read pointer and ``used``       0.05
registers
``col_ready`` pin through the slice    0.75 - 0.55 - 0.02 (trunk)     0.18 ns
to ``fifo_load``
Tile ``fifo_out`` and                  (1.00 - 0.03 - 0.55) -         0.18 ns
``fifo_tag_out`` to ``col_*`` pins     (1.00 - 0.03 - 0.75) - 0.02
Switch input register through the      0.55 - 0.08 - 0.05             0.42 ns
column merge to ``fifo_in`` and
``fifo_write``
Slice pointer registers to             0.45 - 0.08 - 0.05             0.32 ns
``fifo_read``, and through their
compare to ``fifo_empty``
Slice grant registers to               0.50 - 0.08 - 0.05             0.37 ns
``fifo_tag_in``, and through the
place compare to ``fifo_tag_write``
=====================================  =============================  =======

The ring and scan budgets leave 6.0 ns and 7.0 ns inside each side, far more
than a registered port uses, so the top's ring and scan wiring is bounded by
flat timing alone. The longest grant wires, between the slices at one end
of the block and the tiles at the other, run about 300 um in their 0.57 ns.
``col_ready`` to ``fifo_load`` and the column bus have the least, 0.18 ns
each. The first runs from the column's pin on the north edge through the
slice's load gate to the store's pin, longest for slice 0 at the south end
of the west channel. The second runs over the upper tile row on M7, up to
about 190 um from a store in the lower row. The read select has 0.32 ns for
a wire of up to 100 um, and ``fifo_empty`` must also fit the pointers'
compare in it. Flat timing of the routed top P68 with the tile T6 meets
setup on every path of the block at the slow corner, with +0.1 ps at the
worst (run S45 with S44, ``make block-flat-timing``; design review rows S16
and 25).

11 Sizing
=========

11.1 Branch queue
-----------------

A branch queue entry is taken at the split (cycle 4 for a three-flit packet
in the latency table of the Brezice-MCR interface specification, section
4.4) and freed when the branch's tail enters the branch output register
(cycle 12), so it lives about 8 cycles. A VC sending three-flit branches back
to back starts one branch every 3 cycles, so it holds 8 / 3, rounded up to 3
entries, at once. One entry is reserved for each escape VC, so that the two
escape VCs can never block each other, which makes 3 + 2 = 5 the smallest
depth. The parameter accepts 5 to 8, and the value that brings the tile
nearest its instance estimate is chosen after the first synthesis. Trial
synthesis of the full tile gave 16,348 cells at depth 5, 16,535 at 6, 16,889
at 7 and 17,119 at 8, all well short of 24,000, so ``BRANCH_DEPTH`` is 8.
With the column store the frozen RTL synthesizes to 18,535 cells, and the
layout T5 holds 23,735 instances without fill, tap and decap cells
(section 1). Nothing is added to reach a size.

11.2 Request queues
-------------------

Each grant stage holds 4 requests per VC. The result of an offer is known 3
cycles after it is made, so a VC sending one-flit branches, one offer a
cycle, has 3 offers in flight, queue entries 0 to 2. In the cycle in which the
first result arrives the next offer is for entry 3, while the granted head
leaves the queue only at the end of that cycle. Four entries therefore keep
one offer a cycle, and the tile holds back a fifth ungranted request of a VC.
Longer branches are offered at most one every L cycles and need fewer
entries.

11.3 Column buffer
------------------

A grant reserves room for the whole packet in the column's output buffer,
and its flits leave the reservation as they move into the column output
register. A decision in cycle d adds the packet's length to ``used`` from
cycle d + 1, and the packet's flits move into the column output register at
the ends of cycles d + 4 to d + 3 + L, so a flit holds its place for 4 cycles
plus its position in the packet. A decision sees ``used`` as registered at
the start of its cycle and not a flit that leaves in the same cycle, because
``col_ready`` arrives late in the cycle.

The use of the buffer for back-to-back three-flit packets A to D on one
column is given in the table below, with ``used`` as each cycle sees it. The
column is busy for two cycles after each decision, so the decisions are
three cycles apart, and the column output register takes a flit in every
cycle from cycle 4 on.

=====  ==========  ========================  ======  ====================
Cycle  Decision    Flit that moves into the  Used    Needed by the
                   output register                   decision
=====  ==========  ========================  ======  ====================
0      A (3)                                 0       0 + 3 = 3
3      B (3)                                 3       3 + 3 = 6
4                  A header                  6
5                  A payload                 5
6      C (3)       A tail                    4       4 + 3 = 7
7                  B header                  6
8                  B payload                 5
9      D (3)       B tail                    4       4 + 3 = 7
=====  ==========  ========================  ======  ====================

At full rate one flit moves into the output register in every cycle, and a
decision in cycle d is for the packet whose header moves at the end of cycle
d + 4. The decision therefore sees the four flits that move at the ends of
cycles d to d + 3, here the last flit of the packet two before and the three
of the packet before, and needs L more places. Full-rate chaining needs
4 + 3 = 7 places for any mix of lengths, and ``COLUMN_DEPTH`` is 8, the next
power of two, so that the FIFO's pointers wrap as plain binary counters.

The eight slots, the 40 bits of tags and the output register of each
buffer lie in a tile's column store (section 5.3), 1,224 flops in each tile
and 9,792 in all, and the slice keeps only the pointers and the output
valid bit. The slots, tags and output register in the tile are written at
the same edges as they would be in the slice, so the reservation rule and
the table above are unchanged.
The tile's store is built with eight slots whatever the slice's
``COLUMN_DEPTH`` is, so a change of depth also changes the tile and its
ports.

11.4 Horizontal wiring of the top
---------------------------------

Every tile's flits must reach every column merge, so every vertical cut
through the middle of the block is crossed by all eight switch buses. Over
the tiles the top has horizontal tracks only on M6, so the busiest cut
passes through a tile column, through the central channel and the two tiles
above and below it. The wires that cross it are counted in the table below
from the RTL's bus widths (estimate).

========================================  =========  =========  ===========
Group                                     Per unit   Units      Wires
========================================  =========  =========  ===========
Switch bus (flit 131, one-hot column 8)   139        8 tiles    1,112
Offer (one-hot column 8, VC 2, port 3,    16         8 tiles    128
length 2, ``follows``)
Grant, one bit for each tile              8          8 slices   64
Defer and wake, ORed over the slices      2          8 tiles    16
Ring hop (valid, data 8)                  9          4 hops     36
Request error and credit overflow flags   1          16         16
to the agent
Resets, ``scan_en``, clock trunk          about 12              12
Top scan chains                           about 4               4
Total                                                           1,388
========================================  =========  =========  ===========

The count takes each wire across the cut once. The defer and wake bits of
the arbitration (top microarchitecture, sections 2.3 and 3.6) add 16 wires
along the north channel, 1.2% of the count, and nothing to the central
strip or the tile rows. The routed top carries
more, since a merge stage's inputs and outputs and the grant stages' wires
also run over the tiles, and a wire may cross a cut more than once on its
way. The routed wires of the frozen top (layout P19 with ECO E5) across
cuts through the tile columns were counted by ``scripts/horizontal_cut.py``
and are given in the table below, by layer. The middle of tile column 1
is typical of the middle of every tile column. The busiest cut lies 0.7 um
inside the east edge of tile column 1, beside the middle vertical channel,
where the wires into that channel's merge and grant stages are added.

=====================  =====================  ============================
Strip                  Middle of tile column  Busiest cut, x = 191.07 um
                       1, x = 149.70 um       (M2, M4, M6)
                       (M2, M4, M6)
=====================  =====================  ============================
South tile row         0, 0, 576              0, 0, 962
Central channel        106, 102, 104          125, 147, 79
North tile row         0, 0, 520              0, 0, 940
North channel          88, 120, 128           92, 122, 112
Total                  1,744                  2,579
=====================  =====================  ============================

The tracks at a cut through a tile column are given in the table below by
layer, for a third of M6 as planned (a band of 28.48 um at each tile's
north edge, less three strap pairs) and for the built tile, which leaves
all of M6 but its straps to the top (section 6.2). The channel figures are
the kit's track plan in 11.88 um, and M2 there also carries the rails and
the top's cell pins.

=========================  ======================  =======================
Strip                      A third of M6 (M2, M4,  Built tile (M2, M4, M6)
                           M6)
=========================  ======================  =======================
South tile row             0, 0, 402               0, 0, 1,081
Central channel            308, 248, 186           308, 248, 186
North tile row             0, 0, 402               0, 0, 1,081
North channel              308, 247, 186           308, 247, 186
Total                      2,289                   3,647
=========================  ======================  =======================

With a third of M6 the top's 1,096 to 1,902 wires over the tile rows meet
804 tracks, and all its wires at the busiest cut meet 2,289 tracks
(113%). With the built tile the busiest cut takes 71% of the tracks. The
placement-stage global routes of runs P21 (the band) and P22 (nine tracks
of every 24 over the whole tile) overflowed eleven to fourteen times more
than run P20 with the built tile (Top's share of M6 over the tiles, runs
P20 to P22), so the block keeps M6 open over the tiles (section 6.2). The
block routed once each column's input was merged in four stages placed in
bands of the vertical channels (run P13: global route 5 edges short after
the tree, no detailed routing violation).

11.5 Organizations for a third of M6
------------------------------------

Three organizations of the switch were counted and placed for a third of
M6 (Top's share of M6 over the tiles, runs P23 to P25). They keep every
function, the block's pins, the column stores in the tiles and the
registers of the first-branch path. The top routes east-west on M2, M4 and
M6 only, and the tile rows leave it only the M6 tracks of the band between
the straps, since the abstract obstructs M1 to M5 and the rest of M6. The
bottom tile row meets the die's south edge. The tracks of the whole cut
through a tile column are given in the table below, as the abstract leaves
them and after the flow's global-route layer adjustments, which keep half
of M2, a quarter of M4 and 0.15 of M6 in every gcell for pin access and
vias. They were counted at x = 215.62 um, between two M7 pairs, and are the
same at the middle of tile column 1 (Top's share of M6 over the tiles,
section 6). The central strip is the central channel and the two M6 bands
next to it.

=====================  =====  =====  =====  ======  ==========================
Strip                  M2     M4     M6     Tracks  After the layer adjustments
=====================  =====  =====  =====  ======  ==========================
South tile row         0      0      402    402     342
Central channel        307    244    186    737     495
North tile row         0      0      405    405     344
North channel          307    246    184    737     494
Central strip                               1,544   1,181
Whole cut              614    490    1,177  2,281   1,675
=====================  =====  =====  =====  ======  ==========================

The rails of the channels' rows lie on 43 M2 tracks in each channel, which
leaves 1,632 of the whole cut after the adjustments.

The wires that each organization puts across the middle of tile column 1
are counted from the bus widths in the table below. Organization A is the
frozen top with the band. B, C and D let the parts of a column from the
west join at the store's pins, so that the store's own tile column is not
crossed twice, and put the offers and grants along the north channel.
They differ in placement: B holds the merge stages in the vertical
channels within the bands' height (run P23), C in the central channel at
each crossing (run P24), and D keeps the central channel free of rows
between the crossings (run P25).

========================================  =====  =====  ====================
Group                                     Per    Units  Wires (A; B, C, D)
                                          unit
========================================  =====  =====  ====================
Column merges (flit 131, valid)           132    8      1,056; 1,056
Store input returned west, bits 0 to 65   66     2      132; 0
Ring hops, resets, ``scan_en``, clock,                  52; 52
scan chains
Central strip                                           1,240; 1,108
Offers                                    16     8      128; 128
Grants                                    8      8      64; 64
Error flags to the ring agent             1      16     16; 16
North channel, besides the slices' own                  208; 208
========================================  =====  =====  ====================

The frozen top routed 1,744 wires at the middle of tile column 1 against
a count there of 1,448 (A's groups with the offers and grants), a detour
factor of 1.20. With it the central strip takes 1,488 wires for A and
1,330 for B to D, 96% and 86% of its tracks and 126% and 113% of what the
router offers after the adjustments.

No organization can go below the columns' own flits across the west half of
tile column 2, west of x = 227.66 um, where the pins of the stores of
columns 4 and 5 begin. The switch input registers of tiles 0, 1, 4 and 5 lie
west of that cut and those of tiles 2, 3, 6 and 7 east of it, and the stores
of columns 0 to 3 lie west of it and those of columns 4 to 7 east of it.
Four tiles can send a flit each to four columns across the cut in one cycle,
in each direction, so the cut needs 8 buses of 131 bits, 1,048 wires. At
least 286 control wires cross it as well (Top's share of M6 over the tiles,
section 6). The ring hops, resets, error flags, clock and ``scan_en`` trunks
and the request and scan pins of tiles 2 and 6 west of the cut, 109 wires,
run in the central strip. The offers, grants, column resets, the 16 defer
and wake bits of the grant stages and column 4's output pins west
of the cut, 177 wires, run in the north channel. Together they take 80% of
the whole cut after the adjustments, so the count alone does not rule out a
third of M6. The central strip holds the flits and its own control wires in
98% of its tracks after the adjustments, so it carries them only if none of
its wires detours. At the frozen top's detour factor of 1.20, about 170 flit
wires would have to cross in the north channel, which would then be 85% full
before the slices' own wiring. Over the whole cut the detour factor must
stay below 1.26, and runs P23 to P25 put 1,928 to 2,071 wires across it. A
flit by the north channel misses the 0.42 ns to ``fifo_in`` of section 10.3
(design review row 16), and a register in its path would put a three-flit
packet's first branch at 13 cycles against the limit of 12 (section 5.2).
Since no route is free of detours, a third of M6 would put flits in the
north channel, where they miss that budget or the latency limit.

None of the placed organizations came near P20's route (runs P23 to P25:
overflow of 266,086, 229,943 and 160,895 tracks against 30,733), so the
block keeps M6 open over the tiles (section 6.2). A third of M6 needs
channels wider than the 12 um of section 6.4 or more of M6 than a third,
each a change of these targets. Merge buses of fewer bits would take two
cycles a flit and halve each column's rate.

A later change that lets a tile offer more than its head branch, with
grants out of order, adds about 128 offer wires and 64 grant wires along
the north channel for a second offer per tile. With the detour factor
the north channel's groups then take 480 of the 494 tracks after the
adjustments, on top of the slices' own wiring, which took 292 to 545
wires at the middle of tile column 1 in runs P24 and P25. Such a change
needs its offers placed where the north channel is not crossed, for
example a second offer only to the slices over the tile's own column.

12 Threshold voltage mix
========================

SLVT cells are at most 35% of the instances at each level and over the whole
block, and LVT is unrestricted. Flops, clock buffers and clock gates are LVT.
SLVT is spent first on the split loop and on the grant and ``col_ready``
paths.

13 Known risks
==============

The known risks and the way the design meets each are given in the table
below.

==========================  ===============================================
Risk                        How the design meets it
==========================  ===============================================
The split loop must close   The VC is chosen from registered state, the
in one cycle                loop holds only the lowest-bit isolate, the
                            table read, the 64 compares and the clear, and
                            SLVT goes there first.
The first branch must       Pending bitmap from the link register, request
leave within 12 cycles      from the split result, no top register on the
                            links. L + 7 cycles at the tile and L + 9 at the
                            block, so a three-flit packet meets the limit
                            with no cycle to spare.
The split engine is the     It sits in the south half, where a second set
densest, highest-toggling   of M5 and M6 straps falls midway between the
logic and wants the         first. The tile's signals keep off M6, so its
tracks its straps need      straps there take no signal track of the tile's,
                            and the tile still met timing on M2 to M5 with
                            +22.2 ps (run T5). Five pairs feed the north
                            half.
Each placement sees bumps   With the 84.24 um tile the four tile columns see
at another offset           the bumps within 0.29 um of each other, and the
                            two rows at different heights (section 7.4).
                            The worst drop and an IR map are reported for
                            each placement and the top.
Clock buffers bunched       Buffers are spread, paid for by the 20 ps
under the split engine      between the tile's skew target and its limit.
deepen the drop
The grant path can span     Offers and grants are registered at both ends,
the block's width           and the tile gives the grant 0.70 ns outside.
``col_ready`` is used       It has 0.34 ns from the pin to the slice's
unregistered                registers, and 0.18 ns
                            through the slice's load gate to the store's
                            ``fifo_load`` pin, where it drives only the
                            output register's clock gate (section 10.3).
Horizontal wires of the     About 1,600 wires crossed the busiest cut in
top exceed their tracks     run P7 against 1,626 tracks. M6 is left to the
                            top over the whole tile, which gives 3,647 at
                            the cut (section 11.4) and is a deviation from
                            the specification's third of M6 (section 6.2),
                            listed as open. The block routed with the
                            merge stages of run P13. Bands of a third of
                            M6 did not route (runs P21 and P22).
The column buffers exceed   Every arrival at a column is scheduled at
the top's room              grant, so each buffer is a FIFO with one writer
                            a cycle and no multiplexer before its slots
                            (section 5.2). Its slots lie in the tiles
                            (section 5.3), and the top's synthesis then
                            gave 42,758 cells against the specification's
                            bound of 48,000 logic cells, and 6,952 flops.
                            The top's cells took 33% of the channels' rows
                            (run P4). The larger slices of the arbitration
                            after release 1.0 did not route in eighths of
                            the north channel (run P37), so the tags and
                            output registers lie in the tiles too, and the
                            slices take the west channel and sixths of the
                            north channel (section 6.5).
The column store's inputs   The bypass has 0.42 ns inside the tile, the
are not registered          read select 0.52 ns and ``fifo_load`` 0.22 ns,
                            and the store's outputs come from its output
                            register (section 10.1). The tile's worst
                            setup slack on these paths is +22.4 ps, into
                            the output register's gate from
                            ``fifo_load``, and +65.5 ps at ``fifo_out``
                            (sign-off run S33, slow corner). The top's
                            shares of 0.18 ns for ``fifo_load`` and the
                            column bus (section 10.3) gave -5.9 and
                            +62.5 ps on the routed top of run P44, not
                            yet timed flat.
The top's scan chains       The 23 core chains of the top hold 13,800
cannot hold its flops       flops. The top of the first block placement
                            needed 667 a chain in 23 chains, about 15,300
                            flops (Block placement, runs R1 to R4). With
                            the slots, tags and output registers in the
                            tiles the top's RTL has about 7,500 flops to
                            swap, about 330 a chain.
The tile's scan chains are  The 11 core chains held 589 flops each of the
nearly full                 600 allowed (runs T4 and T5). The output
                            register and tags add 176, so the tile has 12
                            core chains of 554 or 555 flops, and the
                            block's scan ports were renumbered (section
                            9.1).
==========================  ===============================================
