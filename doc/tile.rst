..
   ===========================================================================
   tile.rst           Microarchitecture of the Brezice-MCR tile
   ===========================================================================

==================================
Brezice-MCR tile microarchitecture
==================================

The tile ``mcr_tile`` serves one input link. It stores each flit with a
SEC-DED code, splits every header's destination bitmap into branches, one per
output port, and sends each branch once the top has granted it. It also holds
the slots of one of the top's column output buffers. This document
gives the tile's registers and their timing. What is seen at the ports is
specified in the Brezice-MCR interface specification, which this document
does not repeat.

1 Units
=======

The units are listed in the table below in the order of the data flow, with
the state that each one holds. The flop counts are those of the tile layout
of run T6, at ``BRANCH_DEPTH`` = 8.

=========================  =================================================  ==========
Module                     Function                                           Flops
=========================  =================================================  ==========
``mcr_link_input``         Link register, CRC and format check, drop state,   137
                           SEC-DED encoding, error injection
``mcr_flit_buffer``        12 slots of 137 bits and 12 bitmap copies of 64    2,412
                           bits, one write port, header and payload reads
``mcr_buffer_control``     Slot pointers, done marks, owed credits            40
``mcr_route_table``        128 entries of 6 bits, reset to the group number   768
``mcr_split_engine``       Pending bitmaps, VC choice, open marks, split      465
                           loop, waiting headers, branch pipeline register
``mcr_request_register``   Request valid, port, length and tag per VC         40
``mcr_header_rewrite``     Header correction, new bitmap and new CRC          124
``mcr_branch_queue``       ``BRANCH_DEPTH`` entries, grant register, split    1,241
                           order and grant order
``mcr_output_stage``       Branch output register, payload correction         140
``mcr_register_file``      Core side of the ring handshake, error counters,   67
                           injection registers
``mcr_ring_node``          Ring side of the handshake, frame forwarding       155
``mcr_column_store``       Eight slots of 131 bits, eight tags of 5 bits,     1,224
                           the read multiplexer and the output register of
                           one column output buffer of the top
=========================  =================================================  ==========

``BRANCH_DEPTH`` is the tile's only parameter, from 5 to 8 with 8 as the
default. Each entry adds 141 flops to the branch queue, which are its 136
data bits, its allocation and ready marks and a place of 3 bits in the grant
order. With its two registered resets the tile holds 6,815 flops.

2 Pipeline
==========

The path of a header's first branch is given in the table below for an idle
tile and a packet of L flits on consecutive cycles, with the grant on the
pins three cycles after the request. Each row names the register that is
loaded at the start of the cycle. For a one-flit packet the rows of cycles 1
and L are the same cycle.

=====  ======================================================================
Cycle  Register and the logic in front of it
=====  ======================================================================
0      Header on the link pins
1      Link register, with the header. CRC, format and VC checks and
       SEC-DED encoding follow in this cycle.
2      Buffer slot and bitmap copy of the header written
L      Link register, with the tail. The choice of the VC to split in the
       next cycle follows in this cycle.
L + 1  Pending bitmap and split bitmap loaded. The first split runs in this
       cycle.
L + 2  Request register on ``credit_request_*``, branch pipeline register.
       The stored header is read and corrected (rewrite stage A).
L + 3  Rewrite stage B register. The new CRC is computed.
L + 4  Branch queue entry written and ready
L + 5  Grant on ``credit_grant_*``
L + 6  Grant register. The granted entry is found and its header selected.
L + 7  Branch header on ``branch_*``
=====  ======================================================================

The request leaves from the split result, in parallel with the rewrite, so a
grant can arrive before the entry is written. An entry that is not yet ready
is not started, and the branch waits in the grant order.

3 Split loop
============

The split loop is the tile's one-cycle critical loop. Its inputs are three
registers that are loaded one cycle ahead: the one-hot VC select, the table
half select (minimal for VCs 0 and 1, escape for VCs 2 and 3) and a copy of
the chosen VC's pending bitmap. In the loop the port of the lowest set group
is found by a tree of 63 priority multiplexers, in which the lower half wins
when it has a set group. All 64 entries of the chosen half are compared with
that port. The subset of matching set groups goes to the branch pipeline
register, and the rest is written back as the VC's pending bitmap.

The VC for the next cycle is chosen round robin from registers and from the
grant and branch start of the current cycle, never from the split result. A
VC is eligible when it has a nonzero pending bitmap or a bitmap to load, when
the packet that it would split is complete, and when the rule of section 5
allows its request and its branch queue entry.
The VC split in the current cycle is counted as if its split takes a request
and an entry, whether or not its bitmap then turns out to be empty. The next split bitmap is the split result when the same VC
goes on without a reload, and otherwise a bitmap that does not depend on the
split, so the loop ends in one AND-OR level.

A VC whose pending bitmap is zero loads the next bitmap in the following
cycle: the bitmap copy of its oldest waiting header, or the link register's
bitmap when no header waits. Up to two headers can wait behind the packet
being split. The cycle after a packet's last split therefore carries no split
on that VC. A split is the packet's last when the VC's pending bitmap is zero
in the cycle after it, and the branch carries that mark.

Each VC has an open mark, set by an accepted header of two or three flits in
the link register and cleared by the tail of its packet there. Only the
newest packet of a VC can be open, because the flits of a VC arrive in order,
and a dropped packet never sets the mark. The packet that a VC would split
next (the packet being split, its next waiting header or the header in the
link register that it would load) is complete unless it is the VC's open
packet. A tail in the link register in the cycle of the choice counts as
arrived, so a packet can be split from the cycle after its tail is in the
link register. The term is taken from registers and the link register only
and stays out of the split loop.

4 Buffer slots and credits
==========================

Each VC has three slots, written and freed in arrival order. A flit is written
at the VC's write slot, so a packet with its header in slot s has its payload
in slots s + 1 and s + 2, modulo 3. A slot is marked done when the last
branch of its packet has read it: the header slot in rewrite stage A of the
last split, and each payload slot as the last branch sends that flit. The
oldest slot of each VC is freed in the cycle in which it is done or later, one
slot a cycle, and only after every older slot of the VC.

A freed slot and a dropped flit each add one to the VC's owed credits, and one
credit a cycle is returned on ``link_credit``. A slot read for the last time
in cycle n returns its credit in cycle n + 1. The owed count starts at three,
which returns the three credits of every VC after reset. Because the count
never exceeds the three credits of a VC, it is two bits wide.

On one VC the next packet's tail needs the slot of the current packet's tail,
which is freed only when the last branch sends that flit, and the next packet
is split only after its tail has arrived. With a sender that sends in the
cycle in which it sees a credit and with block timing, back-to-back
three-flit broadcasts on one VC therefore leave seven idle cycles on
``branch_*`` at each packet boundary, 192 flits in 199 cycles. Each cycle that
the sender takes to use a credit adds one more. Branches of packets on other
VCs fill these cycles when they are waiting.

Because a packet is split only after its tail has arrived, every payload
flit of a granted branch is already in its slot. The output stage sends the
header and then the payload flits on consecutive cycles.

5 Branch queue
==============

An entry is allocated at the split, written at the end of rewrite stage B and
freed when its header is sent. The output stage keeps the VC, slot, length
and last mark of the branch it is sending. The accounting is done on counts
per VC, so that each escape VC always has an entry of its own.

A VC that is granted three cycles after each request runs at its full rate
with two entries and two ungranted requests. Its branch starts five cycles
after the split, and a split in the next cycle can take the entry again, so
an entry serves one branch every six cycles. A VC whose branches are not
granted keeps every entry it has taken, except at ``BRANCH_DEPTH`` = 5
(section 5.1). A VC may therefore have a second ungranted request only once
it has been granted since it loaded its packet, or while no other VC has
work, and never a third.

The allocation rule is given in the table below. ``held[v]`` is the number of
entries held by VC v, ``u[v]`` its number of ungranted requests and S the
shared count, ``held[0] + held[1]`` plus, for each escape VC with at least
one entry, ``held[v] - 1``. The grant mark ``g[v]`` is set by a grant of VC v
and cleared when the VC loads a pending bitmap. VC v is alone when no other
VC has a pending bitmap, a waiting header or an entry. The counts include the
split of the current cycle and leave out the request granted and the entry
freed in the current cycle.

==========  ====================================  ====================================
VC          A request may be raised when          An entry may be allocated when
==========  ====================================  ====================================
0, 1        ``u[v]`` = 0, or ``u[v]`` = 1 with    S < ``BRANCH_DEPTH`` - 2
            ``g[v]`` set or VC v alone
2, 3        As for VCs 0 and 1                    ``held[v]`` = 0, or
                                                  S < ``BRANCH_DEPTH`` - 2
==========  ====================================  ====================================

A split needs both. The entry freed in the current cycle is left out of S
only while no escape VC holds exactly one entry, because it may be that VC's
own entry.

A VC that is never granted thus holds one entry while the other VCs are busy,
which leaves the other VCs at least two shared entries at every
``BRANCH_DEPTH``. A VC that loses its credit with two ungranted requests
keeps two entries. This happens when it was granted after it loaded the
packet whose branch gets no credit, or when it was alone at its second
request. From ``BRANCH_DEPTH`` = 6 on, the other VCs then still have two
shared entries and keep their rate. At 5 the other minimal VC would be left
with one, and the starved VC gives an entry back.

The entry taken is the lowest free one. Each VC keeps its ungranted entries in
split order in a queue of four. A grant takes the head of the granted VC's
queue and puts the entry into the grant order, a queue of ``BRANCH_DEPTH``
entries. The output stage starts the branch at the head of the grant order,
or the branch of the grant register when the grant order is empty, in the
cycle after the previous branch's tail is loaded. With the block's spacing of
grants the output is free in the cycle in which a grant is in the grant
register, so the grant order holds entries only under a top that grants
earlier.

5.1 Entries given back at BRANCH_DEPTH 5
----------------------------------------

At ``BRANCH_DEPTH`` = 5 the three shared entries hold two for one minimal VC
only. A minimal VC is starved when it has had an ungranted request for 63
cycles without a grant. A starved minimal VC with two ungranted requests
gives back the entry of its younger branch while another VC has work,
provided that its older branch is of three flits and the younger one is not
its packet's last. The younger branch's subset, slot and length are kept in
a park register, and its request stays with the top. Its place in the VC's
queue of ungranted entries is pointed at the older branch's entry, and the
VC splits nothing until the older branch starts.

In the cycle in which the older branch starts, the parked branch is loaded
into the branch pipeline register with the entry that the older branch
frees, and the split of that cycle is undone: its VC keeps its pending
bitmap and takes no request and no entry. The stored header is read and
rewritten again, and the entry is written in the cycle in which the older
branch's tail is loaded. A grant of the parked branch therefore finds it
ready when the output is free, and its header follows as the Brezice-MCR
interface specification, section 4.4, requires. A corrected error in the
stored header is counted again at the second read. The park register, the
two request ages and the park mark add 83 flops at this depth.

A starved minimal VC whose older branch is of one or two flits, or whose
younger branch is its packet's last, keeps both entries. The other minimal
VC is then left with one shared entry and about half its rate alone.

6 Output stage
==============

The output registers load one flit a cycle. A header comes from the branch
queue entry with ``branch_poison`` set when the stored header had an
uncorrectable error. A payload flit comes from the buffer through the SEC-DED
decoder, with ``branch_poison`` set for an uncorrectable error. Single-bit
errors are corrected and counted for every read, so a header with a corrected
error that is read by k branches counts k times. The error events are
registered once before the counters, so a counter shows an event one cycle
after the read.

7 Ring node
===========

7.1 Frames
----------

The ring node registers every byte at its pin and sends every byte that it
passes from its output register, two cycles of ``ring_clk`` after the byte
arrived. A command byte 0 with a hop count other than 0 is passed with the
hop count lowered by one. A command with hop count 0 is taken off the ring,
and every other frame passes unchanged.

Responses from the node go into a gap of the passed stream: the node starts
one only when its output register and its input register are both idle.
While the response is being sent, arriving bytes pass through a four-cycle
delay line, and the node returns to the direct path once the delay line and
the output register are idle. The node field of every response is 0, because
a tile has no way of knowing its place in the chain.

7.2 Handshake
-------------

The node hands a command to the register file by a four-phase handshake. The
address, data and direction are held in ring-domain registers from the cycle
in which ``request`` rises until the handshake ends. The register file
synchronises ``request`` with ``mcr_sync2``, performs the access in the first
cycle in which it sees it high, holds the value after the access in a
register and raises ``ack``. The node synchronises ``ack``, takes the held
value when it sees ``ack`` high, lowers ``request``, and sends its response
when it sees ``ack`` low again.

The answers of the node are given in the table below.

============================================  ===============================
Condition at the command's last byte          Answer
============================================  ===============================
Core domain in reset                          Not ready, at once
Handshake open                                Busy, at once
Otherwise                                     Done, when the handshake ends
============================================  ===============================

The core domain's reset register is synchronised into the ring domain. A
handshake that sees the core domain enter reset lowers ``request`` and answers
"not ready". With the core domain running, the handshake crosses each
synchroniser twice, and the response leaves about ten cycles of ``ring_clk``
after the command's last byte.

8 Resets and clock gating
=========================

``rst_n`` and ``ring_rst_n`` are each registered once in their own domain, and
the registered resets drive the synchronous reset of every register, except
the ring node's input register. That register is reset by the ``ring_rst_n``
pin itself, one cycle ahead of the rest of the node, so that a byte on
``ring_in_*`` in the first cycle after the pin rises is taken. Outputs
of the core domain are therefore low from the second rising edge of ``clk``
after ``rst_n`` falls at the pin, and the tile leaves reset on the first
rising edge after ``rst_n`` is high at the pin. The first link credit of each
VC leaves in the second cycle after ``rst_n`` is first high at the pin. A core
reset alone leaves the ring node running, so ``ring_out_*`` keeps forwarding
frames and answers "not ready".

The reset lengths of the specification cover the tile as follows. A core reset
of 4 cycles of ``ring_clk`` lets the node see the reset through its
synchroniser and lower an open request before the register file leaves reset.
A ring reset of 8 cycles lowers the request and lets the register file lower
``ack`` before the node leaves reset.

The data registers that are loaded with an enable are clocked through
``mcr_clock_gate``, whose enable is forced on during reset so that the group
takes its reset value. The gated groups, their enables and their registers are
listed in the table below. A register is named by its path in the tile's
netlist, in which a star stands for any part of one level of the path and bit
indices may follow the name. The gate counts hold at ``BRANCH_DEPTH`` = 8.

========================  =====  ==============================  ====================================
Group                     Gates  Enable                          Registers
========================  =====  ==============================  ====================================
Buffer slot and bitmap    12     Flit written into the slot      ``u_flit_buffer.g_slot[*].*``
Route table entry         128    Ring write to the entry         ``u_route_table.g_entry[*].port``
Pending bitmap            4      Load or split of the VC         ``u_split_engine.g_vc[*].pending_q``
Branch pipeline register  1      Split                           ``u_split_engine.split_vc``,
                                                                 ``u_split_engine.split_entry``,
                                                                 ``u_split_engine.split_subset``,
                                                                 ``u_split_engine.split_slot``,
                                                                 ``u_split_engine.split_length``
Rewrite stage B register  1      Branch in stage A               ``u_header_rewrite.vc_q``,
                                                                 ``u_header_rewrite.entry_q``,
                                                                 ``u_header_rewrite.subset_q``,
                                                                 ``u_header_rewrite.fields_q``,
                                                                 ``u_header_rewrite.poison_q``,
                                                                 ``u_header_rewrite.slot_q``,
                                                                 ``u_header_rewrite.length_q``,
                                                                 ``u_header_rewrite.last_q``
Request port and length   4      Request of the VC               ``u_request_register.g_vc[*].*``
Branch queue entry        8      Entry written                   ``u_branch_queue.g_entry[*].data_q``
Branch output data        1      Flit sent                       ``u_output_stage.data_q``
Column store slot         8      ``fifo_write`` bit of the slot  ``u_column_store.g_slot[*].flit``
Column store tag          8      ``fifo_tag_write`` bit of the   ``u_column_store.u_output.g_tag[*].value``
                                 place
Column output register    1      Flit taken into the register    ``u_column_store.u_output.data_out``,
                                                                 ``u_column_store.u_output.side_out``,
                                                                 ``u_column_store.u_output.tag_out``
========================  =====  ==============================  ====================================

The other registers are clocked by ``clk`` or ``ring_clk`` without a gate.
They are listed in the table below with the reason. A group's pattern may also
match registers of a gated group, which then belong to that group.

=====================  ======================================  ============================================
Ungated group          Registers                               Reason
=====================  ======================================  ============================================
Registered resets      ``core_rst_n``, ``ring_domain_rst_n``   They load the reset pins in every cycle. The
                                                               gates take their reset term from the core
                                                               one.
Synchronisers          ``u_*.u_*_sync.*``                      Two-flop synchronisers of the handshake and
                                                               of the core domain's reset, which must
                                                               sample every edge.
Link input             ``u_link_input.*``                      The link register loads the link pins in
                                                               every cycle. The drop state has an enable
                                                               for each bit.
Buffer control         ``u_buffer_control.*``                  The done marks, owed credits and credit
                                                               register load in every cycle. Each slot
                                                               pointer is 2 bits with its own enable.
Split engine           ``u_split_engine.*``                    The VC select, table half, split bitmap,
                                                               split valid bit, waiting counts and grant
                                                               marks load in every cycle, so that the
                                                               split loop starts from flops. The
                                                               round-robin pointer and the packet state
                                                               are 1 to 4 bits for each VC or waiting
                                                               header, each with its own enable.
Stage valid bits       ``u_header_rewrite.valid_q``,           Valid bits of gated stages, which load in
                       ``u_request_register.valid_q``          every cycle.
Branch queue           ``u_branch_queue.*``                    The grant register, the counts and the
                                                               order heads load in every cycle. The
                                                               allocation and ready marks, the split order
                                                               and the grant order are 1 to 3 bits for
                                                               each entry or VC, each with its own enable.
Output stage           ``u_output_stage.*``                    The valid, head, tail and poison bits load
                                                               in every cycle. The branch state is 8 bits,
                                                               loaded at each start and, for 5 of them, in
                                                               every cycle of an active branch.
Register file          ``u_register_file.*``                   The acknowledge, the event register and the
                                                               error counters load in every cycle. The
                                                               injection registers and the read data, 26
                                                               flops, load only at a ring access or, for
                                                               the armed bits, at an injection. They are
                                                               left ungated for their small number.
Ring node              ``u_ring_node.*``                       On ``ring_clk``, at a tenth of the core
                                                               clock's rate. The input and output
                                                               registers, the byte count and the delay
                                                               line load in every cycle or nearly so. The
                                                               frame, handshake and response registers and
                                                               the send count load a few times a frame.
=====================  ======================================  ============================================

Every flop of the tile is a scan flop (Brezice-MCR specification, section
9.1). The project's clock gating check holds the tile's final netlist to both
tables and to full scan (Brezice-MCR verification, section 3.5).

The column store's slots and the data bits of its output register have no
reset value. Their gates are forced on during a core reset like the others,
so every slot loads ``fifo_in`` and the register the read value at each edge
of the reset, while the tags, the register's sidebands and its tag take 0.

Two crossings lead from ``ring_clk`` to ``clk`` and back, each through
``mcr_sync2``: the request and the acknowledge of the handshake, whose data is
held while they are high, and the core domain's reset register into the ring
domain.

9 Column store
==============

``mcr_column_store`` holds the eight 131-bit slots, the eight place tags and
the output register of one of the top's column output buffers. Tile k of the
bottom row holds those of column 2k and tile k + 4 those of column 2k + 1.
The store shares only ``clk``, the core reset and ``scan_en`` with the rest
of the tile, and the tile's own traffic never depends on it. The top keeps
the buffer's pointers and output valid bit and forms the load condition
(Brezice-MCR top microarchitecture, section 3.5). The store's behaviour at
its ports is given in the Brezice-MCR interface specification, section 4.6.

Each slot and each tag is a register clocked through its own
``mcr_clock_gate``, enabled by its bit of ``fifo_write`` or
``fifo_tag_write``, so no multiplexer sits in front of it. The read value is
a single multiplexer, ``fifo_in`` while ``fifo_empty`` is 1 and slot
``fifo_read`` otherwise, into the output register. The register's gate opens
when ``fifo_load`` is 1 and a flit is stored or arriving, and the register
drives ``fifo_out`` and ``fifo_tag_out`` straight from its flops. The store's
inputs are the only tile inputs that are not registered next to their pins.
Their budgets, and the time that these leave inside the tile, are given in
the Brezice-MCR specification, section 10.1.

10 Floorplan and layers
=======================

The tile's outline, pins and power grid are given in the Brezice-MCR
specification, sections 6 and 7.3. For placement the units are held in the
regions of the core given in the table below, as fractions of the core's
width and height from its south-west corner. Each region must hold its unit
at a density of 72% or less.

============  ======================================  ============  ============
Region        Modules                                 x             y
============  ======================================  ============  ============
Link input    ``mcr_link_input``,                     0 to 0.07     0.04 to 0.96
              ``mcr_buffer_control``
Split engine  ``mcr_split_engine``,                   0.36 to 0.78  0 to 0.48
              ``mcr_route_table``
Output stage  ``mcr_header_rewrite``,                 0.76 to 1     0 to 0.84
              ``mcr_branch_queue``,
              ``mcr_output_stage``
North edge    ``mcr_ring_node``,                      0.42 to 0.80  0.84 to 1
              ``mcr_register_file``,
              ``mcr_request_register``
============  ======================================  ============  ============

The flit buffer, the column store and the logic between the units are placed
freely between the regions. The split engine's region ends below the middle
of the tile, under the denser M5 and M6 straps. The column store's pins are
in the middle of the north edge, within 18 um either side of ``clk``.

The tile's signals route on M2 to M5, and its clock on M4 and M5. M6 holds
only the supply straps, all of which are pins. A signal blockage covers M6
over the whole tile, so the top routes its horizontal wires on M6 anywhere
over the tile, between the straps, and the abstract has no M6 obstruction.
This leaves the top more than the third of M6 that the specification's
floorplan targets give it, as the Brezice-MCR specification, section 6.2,
explains.

The floorplan check of the placed tile fails when the M6 blockage does not
cover the whole tile, when either supply lacks five full-width M6 straps
about 9 um apart in the north half, or when a cell of the split engine or
the route table reaches above y = 41.72 um, 0.4 um south of the middle. The
check of the views fails when the abstract obstructs M6 or the routed tile
has a signal wire on M6.
