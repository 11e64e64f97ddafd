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
implements.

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
head entry of the queue. A refused offer makes the slice refuse every
follower of the same VC and tile that is still in flight, so the queue is
offered again from its head.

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

The output buffer holds ``COLUMN_DEPTH`` (8) flits in arrival order. Its room
is shared out at grant time. ``used`` counts the flits that are in the buffer
and the flits that are granted and not yet arrived, and a grant needs
``used`` plus its length to be at most ``COLUMN_DEPTH``. A flit leaves
``used`` when it moves into the column output register.

The buffer is written by at most two tiles at a time, each into a segment of
its own. The older segment's tile may still be sending when the newer one
starts, and the newer segment begins after the last place that the older one
has reserved. A segment is open when it is the newest, and it is closed as
soon as a newer one is opened. Only the tile of the open segment can be
granted more room in it. A segment ends when it is closed and every flit
granted into it has arrived. A new segment can be opened when no segment is
closed and not yet ended, and when the open segment, if there is one, is not
held. The open segment is held while its tile's last grant had ``more`` at 1
and fewer than four cycles have passed since that grant, so a tile that is
sending a run of branches to one column keeps it, while a tile that stops
asking releases it within four cycles.

3.3 Arbitration
---------------

In each cycle a slice grants at most one of the eight offers in its offer
registers. An offer is eligible when it has credit and room, when it can
write into the open segment or open a new one, and, for a follower, when the
last offer of its tile and VC at this slice was granted. The tile of the open
segment wins when its offer is eligible. Otherwise the slice grants round
robin over the tiles from the one after the last new segment. A grant takes
the length from the credit count and adds it to ``used``. A refused offer
sets the refusal flag of its tile and VC, and a granted one clears it.

3.4 Steering
------------

Each tile has a route queue in the top of eight entries, one per grant that
has not yet passed its tail, with the column, port within the column, VC and
length. Flits from a tile's switch input register go to the column at the
head of its queue and are stored with that port and VC, and the entry leaves
the queue with the branch's tail.

3.5 Column output
-----------------

The column output register loads when it is empty or when ``col_ready`` is 1,
from the head of the buffer. When the buffer is empty and the arriving flit is
the next in order, it passes straight into the register. ``col_ready`` drives
this enable without a register.
