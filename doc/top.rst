..
   ===========================================================================
   top.rst            Microarchitecture of the Brezice-MCR top
   ===========================================================================

=================================
Brezice-MCR top microarchitecture
=================================

The top connects the eight tiles to the eight column buses. Each tile has a
grant stage beside it. Each column has a column input, merged in four
stages in the vertical channels, one for each tile column, and a slice that
holds the credit counts of its eight ports and the output buffer's pointers
and valid bit. The slices of columns 2 to 7 lie in the north channel and
those of columns 0 and 1 in the west vertical channel. The buffer's slots,
tags and output register lie in one of the tiles, which drives the column
bus. This document gives the cycle-by-cycle rules of the request, grant and
column path, which the protocol models check and the RTL implements, and
then the resets, the ring agent and the column output buffer.

1 Pipeline
==========

The path of a header's first branch through the block is given in the table
below for a packet of L flits (1 to 3) that arrive on consecutive cycles, in
an idle block with ``col_ready`` high. The tile splits a packet only once its
tail is in the link register, so every register from the pending bitmap on is
loaded L - 1 cycles later than for a one-flit packet.

=====  ======================================================================
Cycle  Register loaded at the end of the cycle before, and its location
=====  ======================================================================
0      Header on the block's link pins, wired to the tile's link pins
1      Tile link register, with the header
L      Tile link register, with the tail (the header of a one-flit packet)
L + 1  Tile pending bitmap
L + 2  Tile request register, on ``credit_request_*``
L + 3  Grant stage request queue, beside the tile
L + 4  Column offer register, in the column slice
L + 5  Column grant register, on ``credit_grant_*``
L + 6  Tile grant register
L + 7  Tile branch output register, on ``branch_*``
L + 8  Switch input register, beside the tile
L + 9  Column output register, in the store's tile, on ``col_*``
=====  ======================================================================

The first branch's header is therefore on ``col_*`` in cycle 10, 11 or 12 for
a packet of one, two or three flits, and the branch's later flits follow on
consecutive cycles through the same registers. The offer from a grant stage
crosses the block once in cycle L + 3, and the grant crosses back once in
cycle L + 5. Both are registered at each end, so no cycle carries two
crossings of the block.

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
and the hint ``follows``, and goes to the slice of the port's column.

The result of an offer made in cycle n is known to the grant stage in cycle
n + 3, from the grant that the slice drives in cycle n + 2. An offer is in
flight until then. Results come back in the order of the offers. For VC v
with f offers in flight, the candidate is queue entry f. It may be offered
with ``follows`` at 0 only when f is 0. It may be offered with ``follows`` at
1 when f is 1 or 2 and entry f has the same column as entry f - 1. Among the
VCs with a candidate the grant stage chooses round robin, except that a
candidate to the column of the tile's last grant goes first, and otherwise a
candidate to the next column. The preference passes over the VC whose turn
it is once, and up to three times in a row while the results of the tile's
offers are grants. It keeps a tile's VCs on one column, and a VC that lags
another follows its packet from column to column until it reaches the
column of the other, so that a tile does not hold two columns at half rate
each while one of its VCs waits.

After an offer of length L in cycle n, the grant stage makes no offer in
cycles n + 1 to n + L - 1, for any VC, whether the offer is granted or not.
An offer made in cycle n that is granted has its header on the tile's
``branch_*`` in cycle n + 4 and its flits in cycles n + 4 to n + 3 + L. The
branches of one tile's grants therefore never overlap, and no granted branch
waits behind the one before it. A tile that sends a run of three-flit
branches is offered one every three cycles.

A VC whose offer to a column is refused without ``defer`` waits at that
column, in the grant stage's ``wait_valid`` and ``wait_column`` registers.
When the tile is then granted at that column for another VC, the waiting VC
is passed over (``passed``, and the column in ``passed_columns``). From then
on a VC that is not passed over makes no offer to a column where a VC of the
tile is passed over, until the passed VCs have been granted, so the tile's
next grants at that column go to them. A refusal with ``defer`` ends the
wait and the pass, and so does a deferral, so that a VC without credit never
holds the tile's other VCs back. The rule stops a tile's grants at a column
from going to its other VCs turn after turn while one VC waits, which the
round robin over the VCs alone allowed: each offer goes to the column that
is free at that moment, and the tile's turn takes whichever VC is offered
then.

When a result arrives for VC v, f falls by one, and a grant also removes the
head entry of the queue. An offer whose result arrives in a cycle no longer
counts in f for the choice made in that cycle. A refused offer makes the
slice refuse every follower of the same VC and tile that is still in flight,
so the queue is offered again from its head. The VC makes no offer from the
cycle in which the refusal arrives until f has fallen to 0.

2.3 Deferral
------------

A refusal comes back with the slice's ``defer`` bit when the offer's credit
count did not cover its length (section 3.1). The VC is then deferred and
makes no offer until a wake arrives from a slice (section 3.6), so a VC whose
downstream withholds its credit no longer takes its tile's output for L
cycles at every retry. A wake clears the deferral of every VC of the tile.
A wake that arrives in the same cycle as the refusal with ``defer`` wins, so
a credit return that follows the refusal by one cycle is never lost. A reset
clears every deferral. A refusal for any other reason (the column busy,
another tile granted, no room, or a refused follower) does not defer the VC,
which offers again as in section 2.2.

3 Column slice
==============

3.1 Credit counts
-----------------

A slice holds 32 credit counts, one for every port and VC of its column. A
credit return is registered at the pins and applied in the next cycle. An
offer is eligible for credit when the count of its port and VC, plus a return
to that count in the same cycle, covers the offer's length.

3.2 Output buffer room
----------------------

The output buffer is a FIFO of ``COLUMN_DEPTH`` (8) places, filled and read in
arrival order. Its room is shared out at grant time. ``used`` counts the
flits that are in the buffer and the flits that are granted and not yet
arrived, and a grant needs ``used`` plus its length to be at most
``COLUMN_DEPTH``. A grant adds its length to ``used`` in the cycle after the
decision. A flit leaves ``used`` when it moves into the column output
register, and its place can be granted from the next cycle.

3.3 Arbitration
---------------

In each cycle a slice grants at most one of the eight offers in its offer
registers. An offer is eligible when it has credit and room, when the column
is free, and, for a follower, when the last offer of its tile and VC at this
slice was granted. After a decision that grants a packet of length L in cycle
d, the column is busy and the slice grants nothing in cycles d + 1 to
d + L - 1. Every term of eligibility is taken from the state at the start of
the cycle, and the credit return of that cycle is its only bypass. A grant
takes the length from the credit count and adds it to ``used``. Every offer
that is not granted is refused, including every offer in a busy cycle. A
refused offer sets the refusal flag of its tile and VC, and a granted one
clears it.

The choice among the eligible offers follows the state of the column, which
is kept in the registers given in the table below.

=============  =====  =====================================================
Register       Bits   Contents
=============  =====  =====================================================
``holder``     8      The tile granted last, one-hot
``turn``       2      Grants of the holder's turn, 1 or 2
``waiting``    8      Tiles refused here since their last grant here
``age``        8 x 4  Time since each waiting tile's first refusal, in
                      steps of 16 cycles, saturated at 15
``tick``       4      Steps of the ages
``short``      8 x 7  For each tile refused here for credit: the port and
                      VC, a valid bit and an any bit
``seen``       8 x 2  Tiles that offered here in the current and in the
                      previous step of the ages
``tight``      1      The column is tight
``oldest``     8      The oldest waiters
``pending``    8 x 4  For each tile and VC: its last offer here, other
                      than a refused follower, was refused with credit
``strict``     1      An oldest waiter is not held (below)
``lock``       8      The tile locked for room or for its reservation,
                      one-hot
``reserve_*``  14     The port and VC whose credit is reserved, a valid
                      bit and the owner tile, one-hot
=============  =====  =====================================================

A tile is marked waiting when an offer of it that is not a refused follower
is refused, for whatever reason, and its age then counts in steps of 16
cycles. The mark and the age are cleared when the slice grants the tile. A
tile counts as a waiter when it is waiting and has offered here in the
current or the previous step, so that a tile whose only VC for this column
is deferred holds no turn, while another VC of it that keeps offering does. With k waiters and A the largest age among them, the column is tight
when A reaches 8, 7, 5, 4, 3, 1, 0 or 0 for k from 1 to 8. These steps leave
21 cycles for each waiter, and for the holder's last turn, within the wait
limit of section 3.7. The oldest waiters are those with the largest age,
taken round robin. The slice grants as follows, in order:

1. The holder, when its offer is eligible and the column is neither tight
   nor locked, or when its turn has 1 grant, or when the offer's VC is
   pending and no tile is locked.
2. When a tile is locked, that tile when its offer is eligible, and
   otherwise no offer. When the column is tight and no tile is locked, an
   oldest waiter, round robin, when its offer is eligible, and otherwise no
   offer while ``strict`` is set. When every oldest waiter is held, the
   column goes on to rules 3 and 4.
3. A waiter, round robin, when one has an eligible offer.
4. Any eligible offer, round robin.

The holder's turn therefore grants each VC of the tile that was refused
here with credit, so a tile whose VCs wait at one column is served in one
turn. An oldest waiter of a tight column whose offer is refused for room
alone is locked. Until it is granted, stops waiting or is held, only the
locked tile can be granted after the holder's turn, so the places that free
gather for its packet.

A tile is held when its ``short`` record stands and none of its VCs is
pending: only a credit return can serve it, so a tight column does not wait
idle for it. A held tile that has waited 8 steps reserves the port and VC of
its record, the lowest such tile by number when no reservation stands. An
offer of another tile to that port and VC is then refused as if its credit
did not cover it, with ``defer``, so the returned credits gather for the
owner (section 3.7). The owner keeps the reservation until it is granted on
that port and VC, whether it offers or not and whatever refuses it, so the
wake that clears its record does not end it. An offer of the owner to that
port and VC that has its credit and is refused, for room, for the busy
column, by ``strict`` or by another tile's grant, locks the owner when no
tile is locked, so that the column grants nothing else after the holder's
turn until the owner is served.

Every tile that is refused with ``defer`` is woken again. A refusal for a
count below the offer's length leaves flits of that port and VC downstream,
whose credits return. A refusal by the reservation is followed by the
owner's grant on that port and VC, since the owner holds the credit, is
locked when refused with it and, when deferred, is woken by the returns that
give it the credit, and that grant takes credits that return in turn.
``strict``, the lock and the reservation are formed in registers from the
state at the start of the cycle before, as ``tight`` and ``oldest`` are.

Round robin starts from the tile after the one granted last. The slice
forms ``tight`` and ``oldest`` in registers, from the state at the start of
the cycle before, so that they stay off the path from the offers to the
grant. A grant to the holder sets its turn to 2. A grant to another tile
makes it the holder, with a turn of 1 when it was waiting and of 2 when it
was not. An offer alone at a column with no waiter is granted by rule 1 or 4
whatever the state of the other registers, so the first branch of a lone
packet keeps the latency of section 1.

The first rule keeps a tile on a column for its whole run of branches while
no waiter's wait comes near the limit, so a tile that arrives at a column
held by another waits for the end of that run and then follows it from
column to column. Started at random, the tiles fall into step in this way
within a few rotations (section 3.7). The second rule bounds every wait: it
serves the waiters oldest first, one turn of at most 2 grants each, once
their ages leave 21 cycles for each of them, and for the holder's last
turn, before the limit.

3.4 Steering
------------

A packet granted by a decision in cycle d is in its tile's switch input
register in cycles d + 4 to d + 3 + L, on consecutive cycles. The busy cycles
of section 3.3 keep the packets granted at one column from overlapping, so in
any cycle at most one tile sends a flit to a column. The column input is the
OR over the eight tiles of each switch input register's flit, gated by that
tile's one-hot select of the column, and the buffer has a single write port.

Each tile has a route queue in the top of eight entries, one per grant that
has not yet passed its tail, with the column. The flits in a tile's switch
input register are sent to the column at the head of its queue, and the
entry leaves the queue with the branch's tail. The port within the column
and the VC do not travel with the flits. Each slice writes them at grant
into the tags of the places that the packet will take, in grant order, which
is also the order of arrival, and the output register takes the tag with
each flit (section 6). This keeps the switch bus of each tile to the flit,
its three sidebands and the one-hot select of its column, which is all zero
when no flit is sent, because the horizontal wiring across the central
channel is the block's scarcest resource.

3.5 Column output
-----------------

The column output register lies in the column store of the tile that holds
the column's slots, and ``col_data``, ``col_head``, ``col_tail``,
``col_poison``, ``col_port`` and ``col_vc`` come from the tile's
``fifo_out`` and ``fifo_tag_out`` pins. The slice keeps the register's valid
bit, which drives ``col_valid``.

The register loads when it is empty or when ``col_ready`` is 1. The slice
forms this condition from ``col_valid`` and ``col_ready`` and sends it to the
store on ``fifo_load``. The register takes the oldest stored flit, or, when
no flit is stored, the flit that arrives in that cycle, which then passes
straight into the register, together with the tag of the flit's place. The
store enables the register's clock when ``fifo_load`` is 1 and a flit is
stored or arrives, so the arriving flit is not sent to the slice and back.
``col_ready`` reaches ``fifo_load`` without a register.

3.6 Grant wiring
----------------

A slice drives one grant bit for each tile from its grant register, and the
grant bits of the eight slices for one tile are ORed on their way to it. The
VC of a grant is not sent back. The grant stage knows it from the record of
its own offer two cycles earlier and drives ``credit_grant_vc`` from that
record, beside the tile.

Each slice also drives a ``defer`` bit and a ``wake`` bit for each tile from
registers, ORed over the slices in the same way. ``defer`` is high with a
refusal when the offer's credit count did not cover its length, and is read
by the grant stage only with that offer's result. The refusal also writes
the tile's ``short`` record with the offer's port and VC. If the record
already held another port and VC that was not cleared in that cycle, its
any bit is set. ``wake`` is high in the cycle after a credit return reaches
the record's port and VC, or any count when the any bit is set, and the
record is then cleared. A tile with two VCs refused for credit at one slice
is therefore woken by the first return to either, and a VC woken early is
refused and deferred again. Because credits are conserved, a count below a
packet's length has flits of its port and VC downstream, and each of them
returns a credit unless the downstream holds it back.

3.7 Fairness and waits
----------------------

A request waits from the cycle in which it is at the head of its queue with
credit and room for its port to the decision that grants it. The bound on
that wait is derived below. A tile that is not granted offers each VC that
has a candidate at least once in 15 cycles: the other three VCs take at most
3 cycles an offer, the column preference passes over the VC once, or three
times while the tile's offers are granted, and a refused VC is held until the results of its
followers are in, at most 6 cycles after its offer, which those offers
cover.

* The grant stage offers the request within 18 cycles of the start: 15 for
  the other VCs, or 3 for a wake after the credit return that covered it
  and then 15.
* Its first refusal marks the tile waiting. Take a waiter with m - 1
  waiters at least as old as itself. With k waiters, k at least m, the
  column turns tight at the latest 16 T + 16 cycles after their first
  refusal, T being the step for m or less, counting the step count and the
  register, or 1 cycle after where that step is 0. From then on, the holder
  ends its turn within 2 grants, 6 cycles, and the waiters are served
  oldest first, each within 15 cycles of the previous turn for its next
  offer and 6 cycles for its turn of 2 grants. The waiter is therefore
  granted within 6 + 21 m cycles of the column turning tight, at an age of
  at most 16 T + 22 + 21 m cycles, or 7 + 21 m where T is 0: 171, 176, 165,
  170, 175, 164, 154 and 175 cycles for m from 1 to 8. Younger waiters that
  arrive later are served after it and do not delay it.
* A tile whose VC is deferred is no waiter while the credit is away, but its
  age counts on. When the wake comes it is the oldest waiter, and it is
  granted within 27 cycles of its next offer.

The derivation gives 18 + 176 + 1 = 195 cycles from the head with credit
and room to the grant. It counts turns per tile, however, and takes a tile
that is granted as served. It also allows the column preference one pass
over a VC, where three are now allowed while the tile is granted, and the
holder's turn 2 grants, where a turn now grants every pending VC of the
tile. Three rules
narrow the gap without closing it. A tile's turn at a column goes to a VC
passed over there (section 2.2), and grants every VC of the tile that was
refused there with credit (section 3.3), so a tile whose four VCs load one
column is served in one turn rather than two. A held tile no longer keeps a
tight column idle (section 3.3). The bound is still not shown, and the
credit reserved for a held tile delays the shorter packets of other tiles on
its port and VC for as long as its credit is away. The block bench passes
its twelve runs, but over seeds 1 to 24 of the starved, core reset and
offsets runs it still finds waits of up to 276 cycles (``make
bench-sweep``; the figures are in the record of the arbitration runs), and
the protocol model gives a counterexample to the earlier rules at its own
size (Brezice-MCR protocol models, section 6). The limit of 200 cycles is
not met by this arbitration.

The deferral costs a refused VC's tile no output while the credit is away.
A tile whose VC 0 is starved of credit therefore sends its other VCs at their
full rate, and the VC is offered again one round trip after its credit
comes back.

A long packet on a port whose credit comes back one flit at a time, or on a
column whose ``col_ready`` is high one cycle in 20, is refused while shorter
packets of other tiles take each returned credit or freed place. Its tile
stays waiting and ages. For room, once the column is tight the first oldest
waiter refused for room alone is locked, and only it can be granted after
the holder's turn, so the freed places gather for it. For credit, the tile
is held while its VC is deferred, and once it has waited 8 steps its port
and VC are reserved for it until it is granted: the other tiles' offers
there are refused and deferred, and the returned credits gather for it. No
bound is stated for these cases, and the fault cases of the block bench
measure them (Brezice-MCR verification plan, section 2.11). The reservation
is the decision of this release on such packets: the shorter packets on the
reserved port and VC wait instead, and their wait counts against the limit
of 200 cycles when the credit is away for long.

The cycle model of the switch (``model/cycle/switch_cycle.py``) holds the
grant stages and slices with the rules of sections 2.2, 2.3 and 3.3, and
reduces each tile to its split engine, its branch queue accounting and the
cycle in which a VC's next packet can be split after its last branch's
tail. Its figures for the block bench's traffic are given in the table
below, with the release 1.0 arbitration (plain round robin) beside them, in
flits per 1,000 cycles of the slowest tile over 3,000 cycles, and waits in
cycles (``make cycle-model``, which fails when a figure misses its target,
run C5, on commit b285d64).

====================================  ===============  ===============
Case                                  Release 1.0      This arbitration
====================================  ===============  ===============
Virus, tiles in step                  990              990
Virus, one tile 1 cycle late          545              983
Virus, random start offsets, seeds    367 to 540,      944 to 969,
1 to 16 (slowest tile, mean)          mean 460         mean 962
Longest wait, random start offsets    353              150
Lock-step starts in each phase of     423              974 to 990
the age step, reset route tables
VCs 1 to 3 beside a starved VC 0      249 to 250       327 to 328
(alone 327 to 328)
VCs 0, 1 and 3 beside a starved       250              327 to 328
escape VC 2
Three-flit packets of tile 0 in       2                29
4,000 cycles, credit one in four
cycles, one-flit packets of seven
tiles on the same port
The same with ``col_ready`` high one  2                30
cycle in four, one-flit packets to
the column's other ports
====================================  ===============  ===============

The model misses 990 from 13 of the 16 lock-step phases, as the block bench
does from some common starts (Brezice-MCR verification plan, section 2.11),
and ``make cycle-model`` fails on it.

Three other arbitrations were run in the model first. Holder priority with
turns of 8 grants gave 394 to 622 from random offsets, because a tile's run
on a column in the virus is 16 grants (8 ports and 2 VCs), so two tiles
that meet on a column share it turn by turn and stay out of step. Turns of
16 grants gave 948 to 967, but a waiter could then wait 7 x 48 cycles.
Serving waiters oldest first, one grant each once a wait passes 48 cycles,
gave 425 to 967, since several tiles that meet on a column then leave it
together and meet again on the next.

4 Resets and clock gating
=========================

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

Registers that hold only flit data (the switch input registers) have no
reset, because every one of them is qualified by a valid bit that has. Every
other register has a synchronous reset. The column output register and its
tags are in the tiles' column stores (tile microarchitecture, section 1), whose
sidebands are reset, so that no framing bit on ``col_*`` is unknown after
reset.

The data registers that are loaded with an enable are clocked through
``mcr_clock_gate``, as in the tile. The gated groups, their enables and their
registers are listed in the table below. A register is named by its path in
the top's netlist, in which a star stands for any part of one level of the
path and bit indices may follow the name.

======================  =====  =========================  =========================================================
Group                   Gates  Enable                     Registers
======================  =====  =========================  =========================================================
Request queue entry     128    Push into the entry        ``u_switch.g_tile[*].u_grant_stage.g_vc[*].g_entry[*].value``
Switch input register   8      ``branch_valid``           ``u_switch.g_tile[*].u_route_queue.flit``
Credit counts           8      Return or grant in the     ``u_switch.g_column[*].u_slice.credit``
                               cycle before
Ring frame head         2      First two bytes of a       ``u_ring_agent.u_*_receiver.head``
                               frame
Ring frame rest         2      Frame loaded for sending   ``u_ring_agent.u_*_sender.rest``
Ring response slot      3      Answer or response pushed  ``u_ring_agent.u_*_slot*.frame``
======================  =====  =========================  =========================================================

The other registers are clocked by ``clk`` or ``ring_clk`` without a gate.
They are listed in the table below with the reason. A group's pattern may also
match registers of a gated group, which then belong to that group.

====================  =====================================================  ==========================================
Ungated group         Registers                                              Reason
====================  =====================================================  ==========================================
Reset chains          ``u_core_reset.*``, ``u_ring_reset.*``                 They carry the reset and load in every
                                                                             cycle.
Synchronisers         ``u_*_reset.u_sync.*``,                                Two-flop synchronisers of the reset pins
                      ``u_ring_agent.u_flag_sync.*``                         and of the sticky flags, which must
                                                                             sample every edge.
Ring agent            ``u_ring_agent.*``, ``u_ring_agent.u_*.count``,        On ``ring_clk``, at a tenth of the core
                      ``u_ring_agent.u_*_sender.*``                          clock's rate. The pin register, the local
                                                                             queue's state, the receivers' counts and
                                                                             the senders' byte registers load in
                                                                             every cycle, and the timer in every cycle
                                                                             of an outstanding command. The senders'
                                                                             counts and valid bits load in each cycle
                                                                             of a frame that they send, and the
                                                                             outstanding command, the time-out count
                                                                             and the flags once a command.
Slice pipeline        ``u_switch.g_column[*].u_slice.o_*``,                  They load in every cycle. The offers and
                      ``u_switch.g_column[*].u_slice.return_*``,             the returns are qualified by their valid
                      ``u_switch.g_column[*].u_slice.taken_*``,              bits.
                      ``u_switch.g_column[*].u_slice.grant_q``,
                      ``u_switch.g_column[*].u_slice.defer_q``,
                      ``u_switch.g_column[*].u_slice.wake_q``,
                      ``u_switch.g_column[*].u_slice.refused``,
                      ``u_switch.g_column[*].u_slice.used``,
                      ``u_switch.g_column[*].u_slice.reserve``
Slice arbitration     ``u_switch.g_column[*].u_slice.busy``,                 The busy count is 2 bits and the overflow
                      ``u_switch.g_column[*].u_slice.priority_mask``,        flag 1, each with its own enable. The
                      ``u_switch.g_column[*].u_slice.overflow_flag``,        round-robin mask, the holder and the turn
                      ``u_switch.g_column[*].u_slice.holder``,               load at each grant, an enable that the
                      ``u_switch.g_column[*].u_slice.turn``                  arbitration gives at the end of the
                                                                             cycle.
Slice waiting tiles   ``u_switch.g_column[*].u_slice.waiting``,              The waiting marks, the ages, the step
                      ``u_switch.g_column[*].u_slice.age``,                  count, ``tight`` and the oldest waiter
                      ``u_switch.g_column[*].u_slice.tick``,                 load in every cycle. Each tile's record
                      ``u_switch.g_column[*].u_slice.short_*``,              of a credit refusal is 7 bits, loaded at
                      ``u_switch.g_column[*].u_slice.seen*``,                the refusal or the wake. The pending
                      ``u_switch.g_column[*].u_slice.tight``,                marks, ``strict``, the lock and the
                      ``u_switch.g_column[*].u_slice.oldest``,               reservation load in every cycle.
                      ``u_switch.g_column[*].u_slice.pending``,
                      ``u_switch.g_column[*].u_slice.strict``,
                      ``u_switch.g_column[*].u_slice.lock``,
                      ``u_switch.g_column[*].u_slice.reserve_*``
Column buffer         ``u_switch.g_column[*].u_slice.u_buffer.*``            The pointers load in every cycle. The
                                                                             valid bit is 1 bit, loaded whenever the
                                                                             output register may load.
Request queue state   ``u_switch.g_tile[*].u_grant_stage.g_vc[*].*``         The count, flight count, tail, candidate
                                                                             place and retry flag load in every
                                                                             cycle, as does the deferral. The last
                                                                             tag is 1 bit for each VC with its own
                                                                             enable.
Offers in flight      ``u_switch.g_tile[*].u_grant_stage.flight_*``,         They load in every cycle, as the record
                      ``u_switch.g_tile[*].u_grant_stage.result_*``,         of the offers of the last three cycles
                      ``u_switch.g_tile[*].u_grant_stage.wake``              and the slices' wakes.
Grant stage control   ``u_switch.g_tile[*].u_grant_stage.last_vc``,          The round-robin pointer and the pace
                      ``u_switch.g_tile[*].u_grant_stage.pace``,             count are 2 bits and the error flag 1,
                      ``u_switch.g_tile[*].u_grant_stage.error_flag``,       each with its own enable. The waits and
                      ``u_switch.g_tile[*].u_grant_stage.last_column``,      passes of the VCs load with each result
                      ``u_switch.g_tile[*].u_grant_stage.skipped``,          and each deferral, an enable of most
                      ``u_switch.g_tile[*].u_grant_stage.run_granted``,      cycles, as does the mark of the last
                      ``u_switch.g_tile[*].u_grant_stage.wait_*``,           result.
                      ``u_switch.g_tile[*].u_grant_stage.passed*``
Route queue           ``u_switch.g_tile[*].u_route_queue.*``                 The pointers, the count and the switch
                                                                             target register load in every cycle.
                                                                             Each column entry is 3 bits with its own
                                                                             enable.
====================  =====================================================  ==========================================

Every flop of the top is a scan flop (Brezice-MCR specification, section
9.1). The project's clock gating check holds the top's final netlist to both
tables and to full scan, and counts the eight tiles with it (Brezice-MCR
verification, section 3.5).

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

The buffered flits of column c are stored in ``COLUMN_DEPTH`` slots of 131
bits in flops, each holding a flit with its ``head``, ``tail`` and ``poison``
bits. The slots, with the place tags and the column output register, lie in
a tile, in its column store (Brezice-MCR interface specification, section
4.6): tile k of the bottom row holds those of column 2k and tile k + 4 those
of column 2k + 1, because the top's channels have no room for them. The
slice keeps the pointers and the output valid bit, and drives the store's
ports from its own registers, its column input and ``col_ready``. The slots
form a FIFO. Each slot is a clock-gated register loaded straight from the
column input, so no multiplexer sits in front of its data inputs. Every
arriving flit is written at the write pointer, which then advances, and the
read pointer advances with every flit that the column output register
takes. Both pointers carry a wrap bit, so that a full buffer and an empty
one differ. A flit that passes straight into the register because the
buffer is empty is written as well and advances both pointers, so its copy
is never read, and the write enables do not depend on ``col_ready``.

The column input is the OR of the eight switch input registers, each gated
by its tile's select of the column, built as a chain of four merge stages
(``mcr_merge_stage``), one for each tile column. The stage over tile column
k takes the flits of tiles k and k + 4 and the parts merged in the tile
columns west and east of it, and passes the result on towards tile column
c / 2, whose tiles hold the slots of column c; the stage there gives the
column input. The stages hold no register, so the pipeline of section 1 is
unchanged. Each stage is a module kept through synthesis, and the layout
places it in a band of the vertical channel east of its tile column, so that
the eight columns' parts cross the block at eight heights over the tiles'
M6 instead of along the central channel. The rest of the slice lies in the
north channel for columns 2 to 7 and in the west vertical channel for
columns 0 and 1 (Brezice-MCR specification, section 6.5).

Beside the slots, the store holds a tag of 5 bits for each place, with the
port within the column and the VC. A grant writes the tags of the L places
that it reserves, on ``fifo_tag_write`` and ``fifo_tag_in`` from the slice's
registered grant and reserve pointer, in the cycle after the decision.
Grants are in arrival order, so the tags line up with the flits that arrive
later, and a place is not reserved again before its flit has left, so the
tag stays valid until then. The register takes the tag of the place with
the flit. Its data select comes from the pointers alone, and only its
enable depends on the arriving flit and on ``col_ready``.

The output register and the tags form a unit of their own
(``mcr_column_output``) inside the tile's column store. The store's read
path ends there, and the register drives the column bus from the tile's
pins to the block's north edge. The unit forms its clock enable from
``fifo_load``, ``fifo_empty`` and the store's write enables, so the late
arriving flit does not go to the slice and back. The unit was first placed
in the top, beside the store in the central channel, which kept each slice
within its eighth of the north channel, but the slices there were still too
dense for the router (Top with the arbitration after release 1.0, section
7). In the tile it also frees the central channel's rows beside the stores.

The sizes of the buffer are given in the table below, for one column.

==========================  =====  ======  ========================================
Item                        Bits   Place   Written
==========================  =====  ======  ========================================
Slots                       1,048  Tile    From the column input, when a flit
                                           arrives
Tags                        40     Tile    At grant
Column output register      136    Tile    When it loads (flit and tag)
Output valid bit            1      Slice   Whenever the output register may load
Write and read pointers     8      Slice   When a flit arrives and when it leaves
Reserve pointer             3      Slice   At grant
==========================  =====  ======  ========================================
