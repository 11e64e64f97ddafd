..
   ===========================================================================
   top.rst            Microarchitecture of the Brezice-MCR top
   ===========================================================================

=================================
Brezice-MCR top microarchitecture
=================================

The top connects the eight tiles to the eight column buses. Each tile has a
grant stage beside it, and each column has a slice in the central channel
that holds the credit counts of its eight ports, an output buffer and the
column output register. This document gives the cycle-by-cycle rules of the
request, grant and column path, which the protocol models check and the RTL
implements, and then the resets, the ring agent and the column output
buffer.

1 Pipeline
==========

The path of a header's first branch through the block is given in the table
below, for an idle block with ``col_ready`` high.

=====  ======================================================================
Cycle  Register loaded at the end of the cycle before, and its location
=====  ======================================================================
0      Header on the block's link pins, wired to the tile's link pins
1      Tile link register
2      Tile pending bitmap
3      Tile request register, on ``credit_request_*``
4      Grant stage request queue, beside the tile
5      Column offer register, in the column slice
6      Column grant register, on ``credit_grant_*``
7      Tile grant register
8      Tile branch output register, on ``branch_*``
9      Switch input register, beside the tile
10     Column output register, on ``col_*``
=====  ======================================================================

The offer from a grant stage crosses the block once in cycle 4, and the grant
crosses back once in cycle 6. Both are registered at each end, so no cycle
carries two crossings of the block.

2 Grant stage
=============

2.1 Request queues
------------------

Each grant stage holds one queue of four requests for every VC of its tile.
A request is pushed in the cycle after it is on the tile's pins. A request
whose tag does not toggle, or that finds its queue full, sets the tile's
request error flag, and a full queue drops it. The entry at the head of a
queue is the oldest ungranted request of that VC.

The head of a granted offer made in cycle n leaves the queue at the end of
cycle n + 3. The tile registers that grant at the end of cycle n + 2, so a
request that it raises after seeing the grant is on its pins in cycle n + 4
at the earliest and is pushed at the end of that cycle. A tile that keeps to
four ungranted requests per VC therefore never finds its queue full.

2.2 Offers
----------

In each cycle the grant stage makes at most one offer, so its tile never gets
more than one grant in a cycle. An offer carries the VC, the port, the length
and two hints, ``follows`` and ``more``, and goes to the slice of the port's
column.

The result of an offer made in cycle n is known to the grant stage in cycle
n + 3, from the grant that the slice drives in cycle n + 2. An offer is in
flight until then. Results come back in the order of the offers. For VC v
with f offers in flight, the candidate is queue entry f. It may be offered
with ``follows`` at 0 only when f is 0. It may be offered with ``follows`` at
1 when f is 1 or 2 and entry f has the same column as entry f - 1. The hint
``more`` is 1 when entry f + 1 exists and has the same column as entry f.
Among the VCs with a candidate the grant stage chooses round robin.

When a result arrives for VC v, f falls by one, and a grant also removes the
head entry of the queue. An offer whose result arrives in a cycle no longer
counts in f for the choice made in that cycle. A refused offer makes the
slice refuse every follower of the same VC and tile that is still in flight,
so the queue is offered again from its head. The VC makes no offer from the
cycle in which the refusal arrives until f has fallen to 0.

A follower is offered no earlier than L cycles after the offer before it,
where L is that offer's length. A column drains one flit a cycle, so a
follower offered sooner would find the buffer full behind its own tile's
packets, and its refusal would cost a whole retry. With this spacing a tile
that sends a run of three-flit branches to one column is granted one every
three cycles.

3 Column slice
==============

3.1 Credit counts
-----------------

A slice holds 32 credit counts, one for every port and VC of its column. A
credit return is registered at the pins and applied in the next cycle. An
offer is eligible for credit when the count of its port and VC, plus a return
to that count in the same cycle, covers the offer's length.

3.2 Output buffer and segments
------------------------------

The output buffer holds ``COLUMN_DEPTH`` (8) flits in column order, which is
the order of the places that the grants reserved, not the order in which the
flits arrive. Two segments can be written in the same cycles, so a buffer
read in arrival order would interleave their packets. Its room is shared out
at grant time. ``used`` counts the flits that are in the buffer and the flits
that are granted and not yet arrived, and a grant needs ``used`` plus its
length to be at most ``COLUMN_DEPTH``. A flit leaves ``used`` when it moves
into the column output register, and its place can be granted from the next
cycle.

The buffer is written by at most two tiles at a time, each into a segment of
its own. The older segment's tile may still be sending when the newer one
starts, and the newer segment begins after the last place that the older one
has reserved. A segment is open when it is the newest, and it is closed as
soon as a newer one is opened. Only the tile of the open segment can be
granted more room in it. A segment ends when it is closed and every flit
granted into it has arrived. A new segment can be opened when no segment is
closed and not yet ended, and when the open segment, if there is one, is not
held. The open segment is held while its tile's last grant had ``more`` at 1
and fewer than four cycles have passed since that grant, which is the three
cycles after it, so a tile that is sending a run of branches to one column
keeps it, while a tile that stops asking releases it within four cycles. A
segment whose last flit arrives in a cycle counts as ended from the next
cycle.

3.3 Arbitration
---------------

In each cycle a slice grants at most one of the eight offers in its offer
registers. An offer is eligible when it has credit and room, when it can
write into the open segment or open a new one, and, for a follower, when the
last offer of its tile and VC at this slice was granted. The tile of the open
segment wins when its offer is eligible. Otherwise the slice grants round
robin over the tiles from the one after the last new segment. Every term of
eligibility is taken from the state at the start of the cycle, and the credit
return of that cycle is its only bypass. A grant takes the length from the
credit count and adds it to ``used``. A refused offer sets the refusal flag
of its tile and VC, and a granted one clears it.

3.4 Steering
------------

Each tile has a route queue in the top of eight entries, one per grant that
has not yet passed its tail, with the column. Flits from a tile's switch
input register go to the column at the head of its queue with that column's
number, and the entry leaves the queue with the branch's tail.
The port within the column and the VC do not travel with the flits. Each
slice keeps them for every packet that it has granted and that has not fully
arrived, in grant order per segment, and stores them with each flit. This
keeps the switch bus of each tile to the flit, its three sidebands, a valid
bit and the column number, because the horizontal wiring across the central
channel is the block's scarcest resource.

3.5 Column output
-----------------

The column output register loads when it is empty or when ``col_ready`` is 1,
from the head of the buffer. When the head place holds no flit and its flit
arrives in that cycle, the flit passes straight into the register, whether or
not later places hold flits. ``col_ready`` drives this enable without a
register.

3.6 Grant wiring
----------------

A slice drives one grant bit for each tile from its grant register, and the
grant bits of the eight slices for one tile are ORed on their way to it. The
VC of a grant is not sent back. The grant stage knows it from the record of
its own offer two cycles earlier and drives ``credit_grant_vc`` from that
record, beside the tile.

4 Resets
========

Each reset pin is synchronised once, by a two-flop synchroniser in its own
domain, and then fanned out through one register chain per destination. A
tile registers its reset pins once more inside, so the chains to the top's own
units are one stage longer than those to the tiles, and every tile and every
unit of the top leaves reset at the same clock edge. The chains carry the
reset itself and have no reset input. They are placed along the route from
the synchroniser to their destination, so no reset wire crosses the block in
one cycle.

The reset paths are given in the table below. The depth counts the chain's
registers after the synchroniser, including the tile's own register.

==============  ============================================  =====
Reset pin       Destinations                                  Depth
==============  ============================================  =====
``rst_n``       ``u_tile0`` to ``u_tile7``                    3
``rst_n``       Grant stages with their route queues, column  3
                slices
``ring_rst_n``  ``u_tile0`` to ``u_tile7``, ring agent        2
==============  ============================================  =====

Counting the first rising edge of the clock after a reset pin changes as edge
1, the change reaches the registers of every destination at edge 5 for
``rst_n`` and at edge 4 for ``ring_rst_n``, or one edge later when the
synchroniser's first flop resolves late. The core registers therefore take
their first functional value at edge 6 or 7 of ``clk`` after ``rst_n`` rises,
and the ring agent samples its first byte on ``ring_in_*`` at edge 5 or 6 of
``ring_clk`` after ``ring_rst_n`` rises. A frame that starts earlier can be
lost. In the same way the core registers take their reset value at edge 6 or
7 after ``rst_n`` falls, so ``col_valid`` and ``link_credit`` can still be
asserted in the cycles before, and ``credit_valid`` and ``col_ready`` are
still used.

Registers that hold only flit data (the output buffer slots, the data bits
of the column output register and the switch input registers) have no reset,
because every one of them is qualified by a valid bit that has. Every other
register has a synchronous reset, including the sidebands of the column
output register, so that no framing bit on ``col_*`` is unknown after reset.

5 Ring agent
============

The agent sits at the east end of the central channel, on ``ring_clk``. It
registers ``ring_in_*`` at the pins, assembles each frame of three bytes, and
acts on a command when its last byte arrives. A frame cut short by a cycle with
``valid`` low is discarded, and so is a response frame that arrives on
``ring_in_*``.

The agent's action on a command is given in the table below, in order of
precedence.

==========================================  ===================================
Command                                     Action
==========================================  ===================================
Any, while a command is outstanding         Answered "busy", node 0
Hop count 0                                 Register access, answered "done",
                                            node 0
Hop count 9 to 31                           Answered "error", node 0
Hop count 1 to 8                            Forwarded to ``u_tile0`` with the
                                            hop count lowered by one, and
                                            outstanding
==========================================  ===================================

A forwarded command stays outstanding until a response with its sequence bit
arrives from ``u_tile7``, or until 256 cycles have passed since its last byte
was taken, whichever is first. The agent passes the tile's response on with
bits 3:0 of byte 0 set to the command's hop count, because an identical tile
cannot know its own node number. A time-out is answered "error" with node 0,
the command's address and data 0, and adds one to the time-out count.
Responses and commands that arrive from ``u_tile7`` otherwise are discarded.
A response made by the agent carries data 0 unless it is a register access.

Responses leave on ``ring_out_*`` as three bytes on consecutive cycles
followed by at least one cycle with ``valid`` low. The response of the
outstanding command, or its time-out, goes ahead of answers that are still
waiting, so a "busy" answer to a later command can follow it. The waiting
answers are kept in a queue of two, which is enough for commands that keep
the specified spacing of frames.

The flags in agent registers 0x01 and 0x02 are sticky registers of the column
slices and grant stages. Each bit is brought into the ring domain by its own
two-flop synchroniser, so a flag reads set from the third ``ring_clk`` edge
after it is set in the core domain and reads clear at the same distance after
``rst_n`` clears it.

6 Column output buffer
======================

Each column slice stores its buffered flits in ``COLUMN_DEPTH`` slots of 131
bits in flops, each holding a flit with its ``head``, ``tail`` and ``poison``
bits. Beside the slots, a tag of 5 bits for each place holds the port within
the column and the VC. The tags of the places that a grant reserves are
written in the next cycle, and a place is not reserved again before its flit
has left, so the tag stays valid until then. Each slot has a filled bit, and
the buffer has a read index that points to the oldest place in column order.

The buffer has one write port for each of the two segments. Grants reserve
places in order, and a segment writes its flits at consecutive reserved
places, so the two ports never write one slot. When the column output
register loads and the slot at the read index is filled, it takes that slot.
When the slot is not filled and a segment writes it in that cycle, the flit
passes straight into the register and is not stored. The register takes the
tag of the place with the flit, and the read index advances with every flit
that the register takes. The data selects of the slots and of the register
come from registered state, and only the enables depend on the flits
arriving and on ``col_ready``.

The sizes of the buffer are given in the table below, for one slice.

==========================  =====  ====================================
Item                        Bits   Written
==========================  =====  ====================================
Slots                       1,048  By the two segments, from the switch
Tags                        40     At grant
Filled bits, read index     11     On write and on leave
Column output register      136    When it loads
==========================  =====  ====================================
