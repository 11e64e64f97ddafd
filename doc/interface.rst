..
   ===========================================================================
   interface.rst      Ports, protocols and registers of Brezice-MCR
   ===========================================================================

=======================================
Brezice-MCR interface specification
=======================================

Brezice-MCR copies each packet that arrives on one of its eight input links
once for every output port that its destination groups map to, and switches
the copies onto the chip's eight 128-bit column buses. This document gives
what is seen at the ports and registers of the block top ``brezice_mcr`` and
of its hardened tile ``mcr_tile``, fully enough to verify either level from
it. Cycle numbers count rising edges of ``clk``. "Cycle n" is the clock period
that follows edge n, and a registered output that is loaded at edge n is
visible at the pins in cycle n.

1 Conventions
=============

1.1 Flits and packets
---------------------

A flit is 128 bits. A packet is one, two or three flits. The first flit is the
header and carries ``head``, the last carries ``tail``, and a one-flit packet
carries both. VCs 0 and 1 are minimal channels, VCs 2 and 3 are escape
channels.

The header flit has the fields in the table below.

============  =====================  ==========================================
Bits          Field                  Use
============  =====================  ==========================================
63:0          ``bitmap``             Destination groups, bit g for group g
65:64         ``length``             Flits in the packet, 1 to 3
111:66        ``fields``             Forwarded unchanged
127:112       ``crc``                CRC-16 over bits 111:0
============  =====================  ==========================================

The CRC uses the polynomial 0x1021 with the initial value 0xFFFF, no
reflection and no final inversion. The message is bits 111:0, shifted in from
bit 111 down to bit 0. For bits 111:0 equal to
0x0123_4567_89AB_8000_0000_0000_0001 the CRC is 0x145A, and for bits 111:0
all zero it is 0xA96A.

The sender must set ``length`` to the number of flits that it frames with
``head`` and ``tail``. A packet whose framing disagrees with its ``length``
field has no defined outcome, except a length of 0, which is a format error
(section 4.1).

1.2 Output ports and columns
----------------------------

Output port p of the router (0 to 63) is on column ``p[5:3]`` as port
``p[2:0]`` of that column.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other in every mode.

=============  ==========  ============  ==========================
Clock          Functional  Scan shift    Domain
=============  ==========  ============  ==========================
``clk``        1.0 ns      10 ns         Datapath, switch, registers
``ring_clk``   10 ns       10 ns         Register ring
=============  ==========  ============  ==========================

In the functional mode ``clk`` may also run slower, down to 100 MHz.
``ring_clk`` may stop while both resets are high and no ring frame is in
flight. ``clk`` may stop while ``rst_n`` is high and the links and column
buses are idle.

2.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low. At the block pins they are asynchronous. The top synchronises each
one in its own domain and delivers it to its own logic and to every tile
through pipelines of equal depth, so all tiles and the top leave reset in the
same cycle. At the tile pins both resets are synchronous to their own clock.

The minimum reset lengths are given in the table below.

================  ====================================  ===========================
Reset             Minimum low time                      Covers
================  ====================================  ===========================
``rst_n``         64 cycles of ``clk`` and 4 cycles     Synchroniser, distribution,
                  of ``ring_clk``                       ring side of a handshake
``ring_rst_n``    8 cycles of ``ring_clk``              Synchroniser, distribution,
                                                        handshake release
================  ====================================  ===========================

A core reset alone clears every flit, pending bitmap, branch, request, grant,
credit count and error counter, and returns every route table entry to its
reset value. The ring domain keeps running. A ring command whose handshake is
open when the core reset arrives is answered "not ready", and a write in it
may or may not have taken effect.

A ring reset alone returns every ring node and the ring agent to idle. A
command in flight is lost without a response, and a write that the core domain
had already taken completes. Core state is not changed by a ring reset.

No port accepts a transfer while the logic behind it is in reset. A tile
registers its reset inputs at the pins and acts on them from the next cycle.
The one exception is the ring node's input register, which is reset by
``ring_rst_n`` at the pin itself, so a byte on ``ring_in_*`` in the first
cycle after ``ring_rst_n`` rises at the tile is taken.
The block's synchronisers and distribution pipelines make a change of
``rst_n`` at the block pins reach the core registers at the fifth or sixth
rising edge of ``clk`` after it, and the registers take their reset value, or
their first functional value, at the sixth or seventh. A change of
``ring_rst_n`` reaches the ring registers at the fourth or fifth edge of
``ring_clk``. While a core reset is in effect, ``link_valid``,
``credit_grant_valid``, ``credit_valid`` and ``col_ready`` are ignored, the
ring node's core requests are answered "not ready", and ``link_credit``,
``branch_valid``, ``credit_request_valid`` and ``col_valid`` are low. While a
ring reset is in effect, ``ring_in_valid`` is ignored and ``ring_out_valid``
is low.

2.3 Reset of neighbours
-----------------------

The block's credit state assumes empty neighbours. Every link sender and every
column receiver must therefore be held in reset whenever ``rst_n`` is low at
the block, and must leave reset no later than ``rst_n`` rises at the block
pins. A link sender starts with zero credits on every VC. A column receiver
starts with ``CREDIT_INIT`` (8) free places on every output port and VC.
After ``rst_n`` rises, the block returns its first link credits between 4 and
16 cycles later. A reset of the core domain of the block alone, without its
neighbours, is outside this specification.

2.4 Modes
---------

In the functional mode ``scan_en`` is 0. In the shift mode ``scan_en`` is 1,
both clocks run at 100 MHz, and the scan chains shift from ``scan_in`` to
``scan_out``. Every flop of the design is on a chain. A chain holds at most
600 flops of one clock. The scan outputs are 0 in the RTL and are connected
by the flow.

3 Tile ports
============

Every input of the tile is registered next to its pin, and every output comes
straight from a register next to its pin, except for the inputs of the column
store (section 4.6), which the top drives from its own registers and which
reach the store's registers without one of their own. The store's outputs
come from its output register. The ports are listed by edge in the table
below.

=====  ===============================  ====  =====  ==============================
Edge   Port                             Dir   Width  Function
=====  ===============================  ====  =====  ==============================
West   ``link_valid``                   in    1      Flit on the link
West   ``link_head``                    in    1      Header flit
West   ``link_tail``                    in    1      Last flit of the packet
West   ``link_vc``                      in    2      VC of the flit
West   ``link_flit``                    in    128    Flit
West   ``link_credit``                  out   4      One credit returned, per VC
East   ``branch_valid``                 out   1      Flit of a branch
East   ``branch_head``                  out   1      Branch header
East   ``branch_tail``                  out   1      Last flit of the branch
East   ``branch_poison``                out   1      Uncorrectable stored error
East   ``branch_data``                  out   128    Flit
North  ``credit_request_valid``         out   4      New request, per VC
North  ``credit_request_tag``           out   4      Toggles per request, per VC
North  ``credit_request_port``          out   24     Output port, 6 bits per VC
North  ``credit_request_length``        out   8      Packet length, 2 bits per VC
North  ``credit_grant_valid``           in    1      Grant
North  ``credit_grant_vc``              in    2      VC of the grant
North  ``ring_in_valid``                in    1      Ring byte in
North  ``ring_in_data``                 in    8      Ring byte in
North  ``ring_out_valid``               out   1      Ring byte out
North  ``ring_out_data``                out   8      Ring byte out
North  ``clk``, ``ring_clk``            in    1      Clocks
North  ``rst_n``, ``ring_rst_n``        in    1      Synchronous resets, active low
North  ``scan_en``                      in    1      Shift mode
North  ``scan_in``                      in    13     Scan chain inputs
North  ``scan_out``                     out   13     Scan chain outputs
North  ``fifo_write``                   in    8      Load a store slot, one-hot
North  ``fifo_in``                      in    131    Flit to store or pass
North  ``fifo_read``                    in    3      Store slot to read
North  ``fifo_empty``                   in    1      Pass ``fifo_in`` to the
                                                     output register
North  ``fifo_load``                    in    1      Output register empty or
                                                     taken
North  ``fifo_tag_write``               in    8      Load a place tag, any number
North  ``fifo_tag_in``                  in    5      Port and VC of a place
North  ``fifo_out``                     out   131    Output register, flit
North  ``fifo_tag_out``                 out   5      Output register, port and VC
=====  ===============================  ====  =====  ==============================

Bus fields for VC v sit at ``credit_request_port[6v+5:6v]`` and
``credit_request_length[2v+1:2v]``. Scan chains 0 to 11 are on ``clk`` and
chain 12 is on ``ring_clk``.

4 Tile behaviour
================

4.1 Link and credits
--------------------

A flit is transferred in every cycle in which ``link_valid`` is 1. The sender
may send a flit on VC v only while it holds a credit for v, and it spends one
credit per flit. Each VC has three buffer slots. A pulse on
``link_credit[v]`` returns one credit for VC v. At most one credit per VC is
returned in a cycle, and credits that are owed beyond that are kept in a count
and returned in later cycles. After the tile's reset ends it returns three
credits on every VC.

A header is checked at the link register. It is dropped with the rest of its
packet if its CRC is wrong, if its ``bitmap`` is zero or if its ``length`` is
zero. A dropped flit is never stored and its credit is returned. A dropped
packet ends at the flit with ``tail``. A header with a wrong CRC is dropped
with the rest of its packet up to the flit with ``tail``, whatever its
``length`` field holds. A stored flit's credit is returned when
its slot is freed, which is after the last branch of its packet has read it.

4.2 Splitting
-------------

The tile holds a route table of 64 entries. Entry g has a minimal port and an
escape port of 6 bits each. Both reset to g. A packet on VC 0 or 1 uses the
minimal ports and a packet on VC 2 or 3 the escape ports.

A packet with bitmap B is split into branches by the following rule, one
branch per cycle at most over all VCs. Let g be the lowest set bit of B and P
the port in entry g. The branch goes to port P and carries the subset S of B
whose entries hold P. S is cleared from B, and the next branch follows from
what remains, until B is zero. Each destination group is therefore sent
exactly once, to the port that its entry holds in the cycle of its split. A
ring write to an entry takes effect for splits from the next cycle on. A
packet whose splits are in progress when an entry changes may send each group
by either value, and the order of such a write and a split is free.

A packet is split only once all its flits have arrived, and its first split
follows its tail. Packets of one VC are split in arrival order, and their
branches are sent in split order. A packet that is still arriving holds back
only the later packets of its own VC, and a dropped packet holds back none.
The order between VCs is free, and an escape VC never waits behind a minimal
one.

4.3 Branches
------------

A branch of packet K to port P consists of ``length`` flits. Its header is K's
header with ``bitmap`` replaced by S and ``crc`` recomputed. Its payload flits
are K's payload flits, corrected by the SEC-DED code. ``branch_head`` marks the
header and ``branch_tail`` the last flit. The flits of a branch are on
consecutive cycles, with ``branch_valid`` at 1 from the header to the tail.

4.4 Requests and grants
-----------------------

For every branch the tile raises one request on the VC of its packet, in split
order. A request is a one-cycle pulse on ``credit_request_valid[v]`` with the
branch's port and its packet's length. ``credit_request_tag[v]`` is 1 on the
first request of VC v after reset and toggles on every later one. A tile has
at most four requests of one VC that are not yet granted.

A grant, a one-cycle pulse on ``credit_grant_valid`` with ``credit_grant_vc``
equal to v, grants the oldest ungranted request of VC v. At most one grant
arrives in a cycle, and a grant never names a VC without an ungranted request.
The tile sends every granted branch, in the order of the grants, header first,
and never refuses one.

A grant on ``credit_grant_*`` in cycle g puts the branch's header on
``branch_*`` in cycle g + 2 when the previous branch's tail was on
``branch_*`` in cycle g + 1 or earlier and the branch's request was on
``credit_request_*`` in cycle g - 1 or earlier. The branch's other flits
follow on consecutive cycles. A grant may also come in the cycle in which its
request is on ``credit_request_*``, and the branch's header then follows at
most two cycles later than this rule gives. A grant that arrives while the
previous branch is still being sent waits, and its header follows that
branch's tail in the next cycle.

The tile's timing is given in the table below for a packet of L flits that
are on the link pins in cycles 0 to L - 1, in an idle tile and with the
grant three cycles after the request, as the block gives it. The header of
the first branch is on ``branch_*`` 8, 9 or 10 cycles after it was on the
link pins, for L = 1, 2 or 3. When the flits arrive with gaps, every event
from the first split on moves later by the same number of cycles as the
tail.

============================================  ======
Event                                         Cycle
============================================  ======
Header on the link pins                       0
Header in the link register                   1
Tail in the link register                     L
Pending bitmap loaded, first split            L + 1
Request on ``credit_request_*``               L + 2
Grant on ``credit_grant_*`` (block timing)    L + 5
Grant register                                L + 6
Branch header on ``branch_*``                 L + 7
Branch tail on ``branch_*``                   2L + 6
============================================  ======

4.5 Errors
----------

Every stored flit carries nine check bits of a (137,128) SEC-DED code. A read
with a single-bit error is corrected and counted. A read with a double-bit
error is counted, and the flit is sent with ``branch_poison`` set. A stored
header with a double-bit error therefore poisons the header of every branch of
its packet. The destinations never depend on the stored copy, because the
bitmap is taken from the link register.

Error injection flips one or two chosen bits, numbered 0 to 136, of the next
codeword written into the buffer. A bit number above 136 flips nothing. A
double-bit injection with bit A equal to bit B flips nothing. The counters
count reads, so a header with a corrected error that is read by k
branches counts k times.

4.6 Column store
----------------

Each tile holds the eight slots, the eight place tags and the output register
of one column output buffer of the top. The store shares only the core clock,
the core reset and ``scan_en`` with the rest of the tile, and the tile's own
traffic never depends on it. A flit on ``fifo_in`` is 131 bits wide: the data
in bits 127:0, ``head`` in bit 128, ``tail`` in bit 129 and ``poison`` in bit
130. A tag on ``fifo_tag_in`` holds the port within the column in bits 4:2
and the VC in bits 1:0.

At a rising edge of ``clk`` at which ``fifo_write[i]`` is 1, slot i takes the
value of ``fifo_in``. At most one bit of ``fifo_write`` is 1 in a cycle, and a
slot that is not written keeps its value. At an edge at which
``fifo_tag_write[i]`` is 1, tag i takes the value of ``fifo_tag_in``. Any
number of tags can be written at one edge, and a tag that is not written
keeps its value.

The read value of a cycle is ``fifo_in`` when ``fifo_empty`` is 1, and slot
``fifo_read`` otherwise, with the slot's value from before any write at the
edge that ends the cycle. The output register loads at an edge at which
``fifo_load`` is 1 and either ``fifo_empty`` is 0 or a bit of ``fifo_write``
is 1. It then takes the read value on ``fifo_out`` and tag ``fifo_read``, as
it was before the edge, on ``fifo_tag_out``. At every other edge it keeps its
value.

The slots and the data bits of the output register have no reset value. While
the core domain is in reset (section 2.2), every slot takes ``fifo_in`` and
every tag takes 0 at each edge, whatever ``fifo_write`` and
``fifo_tag_write`` are, and the output register takes the read value's data
bits with ``head``, ``tail``, ``poison`` and the tag at 0. After reset a slot
therefore holds the value that ``fifo_in`` had at the last edge of the reset,
and ``fifo_out[130:128]`` and ``fifo_tag_out`` are 0 until the first load.

5 Block ports
=============

Buses are packed with the tile or column index first, so the field of tile or
column i of a bus of width w per index sits at bits ``[w*i+w-1 : w*i]``. The
ports are listed in the table below.

=======  ======================  ====  =====  ==========================================
Edge     Port                    Dir   Width  Function
=======  ======================  ====  =====  ==========================================
South    ``link_valid``          in    8      Link of tile i
South    ``link_head``           in    8
South    ``link_tail``           in    8
South    ``link_vc``             in    16
South    ``link_flit``           in    1024
South    ``link_credit``         out   32     4 VCs per tile
North    ``col_valid``           out   8      Column bus c
North    ``col_head``            out   8
North    ``col_tail``            out   8
North    ``col_poison``          out   8
North    ``col_port``            out   24     Port within the column
North    ``col_vc``              out   16
North    ``col_data``            out   1024
North    ``col_ready``           in    8      Receiver takes the flit
North    ``credit_valid``        in    8      One credit return per column
North    ``credit_port``         in    24     Port within the column
North    ``credit_vc``           in    16
North    ``clk``, ``rst_n``      in    1
East     ``ring_clk``            in    1
East     ``ring_rst_n``          in    1
East     ``ring_in_valid``       in    1
East     ``ring_in_data``        in    8
East     ``ring_out_valid``      out   1
East     ``ring_out_data``       out   8
East     ``scan_en``             in    1
N and S  ``scan_in``             in    128    Tile i: bits 13i+12:13i, top: 127:104
N and S  ``scan_out``            out   128
=======  ======================  ====  =====  ==========================================

The block's links go straight to the tiles' link ports, through wiring and
buffers only, and ``link_credit`` comes straight from the tiles. Scan bits 104
to 126 are the top's own chains on ``clk`` and bit 127 its chain on
``ring_clk``. Within tile i's bits the chains are numbered as at the tile.

6 Block behaviour
=================

6.1 Credits for outputs
-----------------------

The block holds a credit count for every output port and VC, 256 counts of 4
bits, each reset to ``CREDIT_INIT`` (8). A count is the number of flits that
the column receiver can still take on that port and VC. A return on
``credit_valid[c]`` adds one to the count of port ``8c + credit_port[3c+2:3c]``
and VC ``credit_vc[2c+1:2c]``. A return that would take a count above 8 leaves
it at 8 and sets the column's sticky overflow flag. A grant takes the packet's
whole length from the count of its port and VC. A return and a grant on one
count in one cycle are both applied. A return that meets a grant on a count
of 8 in one cycle is added after the grant and sets no overflow flag. A
return can be used by a grant from the second cycle after it is on the pins.

6.2 Switch
----------

Each column receives its granted packets one at a time, each on consecutive
cycles, into an output buffer of ``COLUMN_DEPTH`` (8) flits, and reads them
out in the order of arrival. Every packet leaves its column contiguous,
header to tail, with ``col_valid`` high in every cycle from its header to its
tail, and with the port within the column on ``col_port`` and the VC on
``col_vc`` of every flit. Packets on a column leave in the order in which they
were granted. A branch is granted within 200 cycles of the cycle in which
it is the oldest ungranted branch of its tile and VC, its packet is
complete, and its port's credit and its column's room cover its length,
whatever the other tiles send. A column grants a packet only if the credit count of its port and VC
covers its length, and only if its buffer has room for every flit of it, so
a granted packet never stops for credit or for space. ``col_ready`` may be
held low at any time, and no flit is lost or repeated.

On the column bus a flit is transferred in each cycle in which ``col_valid``
and ``col_ready`` are both 1. While ``col_valid`` is 1 and ``col_ready`` is 0
the flit and its sidebands stay unchanged.

6.3 Latency and throughput
--------------------------

With the block idle and ``col_ready`` high, a packet of L flits whose flits
are on the link pins in cycles 0 to L - 1 has its first branch's header on the
column bus in cycle L + 9, which is 10, 11 or 12 for L = 1, 2 or 3, and the
branch's flits on consecutive cycles. A tile sends one flit per cycle, so a
three-flit packet to k output ports leaves the tile in 3k cycles when its
grants come in time. When every tile broadcasts three-flit packets back to
back on any two VCs, with senders that send in every cycle in which they hold
a credit, the slowest tile sends 990 flits per 1,000 cycles when the tiles
start together and at least 900 from random start times (start offsets of 0
to 383 cycles), with rare start times as an exception (Brezice-MCR top
microarchitecture, section 3.7). The figure of 990 is rounded: from 4,000
cycles after the start, the slowest tile sends at least 2,968 flits in every
3,000 cycles. A VC whose downstream withholds its credit takes no flit cycles
from the other VCs of its tile.

7 Register ring
===============

7.1 Frames
----------

The ring carries frames of three bytes on consecutive cycles of ``ring_clk``
with ``valid`` high, and frames are separated by at least one cycle with
``valid`` low. The outside sends commands on ``ring_in_*`` and receives
responses on ``ring_out_*``. Inside the block the frames pass from the agent
through ``u_tile0`` to ``u_tile7`` and back to the agent. At the tile, the
bench or the previous node drives ``ring_in_*`` and the next node reads
``ring_out_*``.

The fields of the two kinds of frame are given in the table below.

==========  ==============================  ==============================
Byte        Command                         Response
==========  ==============================  ==============================
0, bit 7    0                               1
0, bit 6    Sequence bit                    Sequence bit of the command
0, bit 5    1 for a write                   Status bit 1
0, bit 4    Hop count bit 4                 Status bit 0
0, 3:0      Hop count bits 3:0              Node, 0 agent, 1 to 8 tiles
1           Register address                Register address
2           Write data                      Register value after the access
==========  ==============================  ==============================

Hop count 0 addresses the agent and hop count h from 1 to 8 addresses tile
h - 1. The status values are listed in the table below.

======  ============  ==========================================================
Status  Name          Meaning
======  ============  ==========================================================
0       Done          The access took place
1       Not ready     The node's core domain is in reset, nothing was accessed
2       Busy          A command is outstanding or a handshake is still open
3       Error         No response came within 256 cycles, or no such node
======  ============  ==========================================================

A tile's "not ready" and "busy" answers carry data 0.

7.2 Agent
---------

The agent allows one outstanding command. A command that arrives while one is
outstanding is answered "busy" at once and is not forwarded. A command for a
tile is forwarded into the tile chain, and the agent waits for a response with
the same sequence bit. A response with another sequence bit, or one that
comes when nothing is outstanding, is discarded. With no response after 256
cycles the agent answers "error". A hop count above 8 is answered "error".
A tile whose ``clk`` has stopped answers only once ``clk`` runs again, and its
late answer can be taken for the next command with the same sequence bit.
After a time-out the next command for a tile must therefore wait 256 cycles
of ``ring_clk``, with ``clk`` running.

7.3 Ring node
-------------

Each tile's ring node passes on every frame that is not addressed to it, two
cycles of ``ring_clk`` after each byte arrives, or six for a byte that arrives
while the node sends a response of its own, with the hop count of a command
lowered by one. The node starts a response only in a gap of the passed
frames. It counts as sending the response from the cycle before the
response's first byte is on ``ring_out_*`` until the cycle before the last of
its bytes, and of the bytes that arrive meanwhile, is on ``ring_out_*``. It
takes a command with hop count 0 off the ring. It hands the access to the
register file in the core domain by a four-phase handshake with held data,
and sends its response when the handshake ends. While its core domain is in
reset it answers "not ready" at once, and while a handshake is still open it
answers "busy" at once. With the core domain running, a response leaves the
node within 24 cycles of ``ring_clk``, from the cycle after the command's last
byte is on ``ring_in_*`` to the cycle in which the response's first byte is on
``ring_out_*``.
Frames passed on go ahead of the node's own responses, and each frame that
enters the node after the command's last byte may delay the response by 8
more cycles. The node holds two responses, and an answer to a command that
finds both held is lost; the agent's rule of one outstanding command keeps
this from happening in the block.
A response frame is passed on unchanged. A tile's node sends 0 in bits 3:0
of a response's byte 0, and the agent replaces them with the command's hop
count, since identical tiles cannot know their own place in the chain.

7.4 Tile registers
------------------

Each register is 8 bits. Unused bits read 0, and an unused address reads 0
and ignores writes.

===========  ===================================  ======  ==========
Address      Register                             Access  Reset
===========  ===================================  ======  ==========
0x00-0x3F    Minimal port of group a, bits 5:0    RW      a
0x40-0x7F    Escape port of group a - 0x40        RW      a - 0x40
0x80         Header CRC errors                    RC      0
0x81         Format errors (bitmap or length 0)   RC      0
0x82         Corrected SEC-DED errors             RC      0
0x83         Uncorrectable SEC-DED errors         RC      0
0x84         Injection control                    RW      0
0x85         Injection bit A                      RW      0
0x86         Injection bit B                      RW      0
===========  ===================================  ======  ==========

Counters saturate at 255, and a write of any value clears them (RC). Every
dropped header counts once, in 0x80 when its CRC is wrong and otherwise in
0x81. A clearing write in the cycle in which the counter takes an error event
leaves the counter at 0, and its response gives 0. In the
injection control register, bit 0 arms a single-bit injection at bit A and
bit 1 a double-bit injection at bits A and B. The bit reads 1 until the
injection has been applied to a written codeword, and then clears. Writing 1
to both bits arms a double-bit injection, and after a write of 3 both bits
read 1 until the injection is applied.

7.5 Agent registers
-------------------

The agent's own registers are given in the table below.

=======  ==========================================  ======  =====
Address  Register                                    Access  Reset
=======  ==========================================  ======  =====
0x00     Identifier, 0x4D                            RO      0x4D
0x01     Credit overflow flag of column c, bit c     RO      0
0x02     Request error flag of tile t, bit t         RO      0
0x03     Time-outs                                   RC      0
=======  ==========================================  ======  =====

As at the tiles, an unused address reads 0 and ignores writes, a write to a
read-only register is ignored, and every such access is answered "done".

The flags in 0x01 and 0x02 are held in the core domain and are cleared by
``rst_n``. A request error is a request whose tag did not toggle or that
arrived with four requests of its VC already waiting.
