..
   ===========================================================================
   verification.rst   Testbenches and reference model of Brezice-MCR
   ===========================================================================

==============================
Brezice-MCR verification
==============================

1 Tile testbench
================

The testbench ``mcr_tile_tb`` in tb/tile/ checks one ``mcr_tile`` against
the interface specification. It takes the place of every neighbour of the
tile: the link sender, the grant stage of the top, the column slice that
uses the tile's column store, the previous and next ring nodes and both reset
sources. Its expectations come from the reference model ``mcr_model_pkg`` in
model/, a SystemVerilog package that the block testbench imports as well.
The model holds the CRC-16, the header check and rewrite, the split rule,
the route table with the other tile registers and their counters, the effect
of an error injection, the ring frame fields, and the column store with its
eight slots, eight place tags, read multiplexer and output register.

1.1 Stimulus
------------

``clk`` runs at the period given by ``+period_ns`` (1.0 ns when it is
absent) and ``ring_clk`` at 10 ns, with a phase that changes with ``+seed``.
Inputs are driven at the falling edge of their clock and outputs are sampled
at the same edge, so the design's gated clocks cannot race the testbench.
``scan_en`` and ``scan_in`` are held at 0. Every run begins with both resets
at their minimum lengths, 64 cycles of ``clk`` and 8 cycles of ``ring_clk``.
The column store is driven in every run, beside the link and ring traffic,
as section 1.4 describes.

The link sender starts every core reset with zero credits, adds one for each
pulse on ``link_credit`` and spends one for each flit. It either sends the
packets in order or interleaves the flits of all VCs that hold a credit,
with a chosen share of idle cycles. While ``rst_n`` is low it is held in
reset, and random values are driven on ``link_*`` and ``credit_grant_*``,
which the tile must ignore.

The grant side keeps a queue of requests for each VC and grants the oldest
request of a VC, at most one grant a cycle. It works in one of the two modes
given in the table below.

===============  ==========================================================
Mode             Grants
===============  ==========================================================
Block timing     3 cycles after the request is on the pins, oldest first
Random           1 to 15 cycles after the request, on a random VC among
                 those due, with a chance of no grant in a cycle
===============  ==========================================================

Random numbers come from separate streams of a 64-bit xorshift generator.
Each run derives the state of every stream from a hash of its name (the
value of ``+test``) and of ``+seed``, so a run added to the bench moves no
other run. Each stream serves one purpose, as listed in the table below. The
link and grant streams are drawn a fixed number of times in every cycle,
whether or not a draw is used, so a packet added to a run changes none of
the draws that its cycles get and moves only the contents of the packets
after it.

===============  ==========================================================
Stream           Draws
===============  ==========================================================
Packets          Packet contents, bitmaps, VCs, lengths and kinds
Sequence         Waits of the test sequence, ring frames and data, route
                 entries, injected bit numbers
Links            Idle cycles of the link sender and its choice of VC
Grants           Grant delay of each request and the choice of a grant
Resets           Inputs driven while ``rst_n`` is low
Store            Seed of the column store's source (section 1.4)
===============  ==========================================================

1.2 Checks
----------

The checks made in every run are listed in the table below.

================  =========================================================
Item              Rule
================  =========================================================
Requests          One per branch, on the packet's VC, in split order, with
                  the model's port and the packet's length. The tag is 1 on
                  the first request after reset and toggles after that. At
                  most four requests of a VC are ungranted.
Split after tail  No request comes before its packet's tail has been sent,
                  nor earlier than three cycles after the tail was on the
                  link pins.
Branches          Sent in grant order. The header is on ``branch_*`` in
                  cycle max(g + 2, t + 1), for a grant in cycle g and the
                  previous branch's tail in cycle t. The header is the
                  packet's header with the subset bitmap and a new CRC, the
                  payload equals the link payload, and ``branch_head`` and
                  ``branch_tail`` frame it.
Branch flits      On consecutive cycles, with ``branch_valid`` at 1 from
                  the header to the tail.
Errors            ``branch_poison`` is set exactly on flits whose stored
                  codeword has a double error. A poisoned header still
                  carries the subset bitmap. A single error leaves the flit
                  as it was sent.
Drops             A header with a bad CRC, an empty bitmap or a length of
                  zero gives no request, and its packet's credits return.
Credits           The sender never holds more than three credits of a VC,
                  and holds exactly three of every VC whenever the tile has
                  drained.
Core reset        From the third cycle of ``rst_n`` low until it rises,
                  every core output is low.
Column store      ``fifo_out``, on the bits that the store model knows,
                  and ``fifo_tag_out`` equal the model's output register
                  after every edge and again with the next inputs
                  applied (section 1.4).
Ring              A byte not addressed to the tile leaves two cycles after
                  it arrived, with a command's hop count lowered by one, or
                  four cycles later while the node sends a response of its
                  own. Passed frames leave whole and in order, and every
                  frame on ``ring_out`` is followed by an idle cycle. A
                  command with hop count 0 is answered within 24 cycles of
                  ``ring_clk``, counted to the response's first byte, with
                  its sequence bit, its address and the model's value after
                  the access. No other byte leaves the node.
Counters          Read over the ring when the tile has drained and compared
                  with the model, which saturates at 255.
================  =========================================================

The grant side never grants a request in the cycle in which it is on the
pins, so the header timing rule above always applies.

1.3 Runs
--------

Each run is chosen by ``+test=NAME`` and seeded by ``+seed=N``. The runs are
listed in the table below.

================  ============================================================
Run               Stimulus and run-specific checks
================  ============================================================
``virus``         Sixteen three-flit broadcasts to all 64 groups with the
                  reset route table, spread over the four VCs, with each
                  payload flit the inverse of the flit before it. Block
                  timing. Prints ``FIGURE flit_permille``, the branch flits
                  per 1,000 cycles from the first branch header to the last
                  tail. The column store takes one flit every cycle and
                  its output register loads it, as in the block's power
                  workload (section 1.4).
``latency``       One packet at a time into an idle tile, two of each length
                  from one to three flits on every VC, with the flits on
                  consecutive cycles. Block timing. The first request must
                  be on the pins L + 2 cycles and the first branch header
                  L + 7 cycles after the header was on the link pins, for a
                  packet of L flits. Prints ``FIGURE first_branch_cycles``,
                  the worst count from a header on the link pins to its
                  first branch header. Twelve two- and three-flit packets
                  follow with the tail held back on the link for one to six
                  cycles, and both events must come later by the length of
                  the hold.
``broadcast``     Three-flit broadcasts to 64 ports on VC 0 and then VC 2,
                  sent in order. Block timing. Every packet must leave in
                  exactly 192 cycles, with no idle cycle between its
                  branches.
``traffic``       Four phases of 60 packets of one to three flits on all VCs,
                  interleaved, with random bitmaps. Before each phase random
                  route entries are written over the ring, ending with a
                  table of two ports. Random grants with rising delays.
``short``         One-flit packets back to back on one VC with two to six
                  destinations, then mixed one- and three-flit packets with
                  a quarter of them dropped, on one VC and then on all VCs.
                  Three one-flit packets A, B and C on one VC are then sent
                  with C's header from one cycle after B's to eight cycles
                  past A's last split, for A with 2 to 8 ports, under block
                  timing and two random grant settings. Last comes the
                  held done mark case of section 2.3 (``backpressure``),
                  with B to one to six groups, 18 times on each VC, under
                  block timing.
``errors``        260 bad-CRC headers and 40 format errors, past the
                  counters' saturation, then clearing and mixed drops.
                  Single and double injections into headers and payload
                  flits, bit numbers above 136, an injection armed across a
                  dropped header, and the corrected count saturated by
                  broadcast headers.
                  Every check bit (128 to 136) alone and every pair of check
                  bits are injected into payload flits, and both SEC-DED
                  counters are read after each.
``ring``          Writes and reads back every minimal and escape entry, passes
                  on commands with hop counts 1 to 31 and responses, alternates
                  the sequence bit, accesses the injection registers and
                  unused addresses, and sends a second command while the
                  first one's handshake is open, which must be answered
                  busy. Broadcasts then check that the table steers the
                  splits.
                  Bursts of three commands follow with 1 to 14 and 1 to 9
                  idle cycles between them, and single commands with passed
                  frames before and after them at gaps of 1 to 16 cycles.
``ring_stream``   Commands for the tile mixed with passed frames, mostly one
                  idle cycle apart. Four fixed bursts send a write, a read
                  that is answered busy, one to four passed frames, and a
                  second write and read. Then come 300 random bursts of two
                  to six frames, and a read of every route entry. Every
                  command must be answered.
``escape``        Minimal grants are withheld while six broadcasts wait on
                  VCs 0 and 1. Twenty-four escape packets must all leave
                  before the minimal grants are released.
``reset_core``    ``rst_n`` alone for 64 cycles in mid-traffic, twice. A
                  command during the first reset must be answered not ready.
                  In the second, packets are queued and a ring write is sent
                  in the first ``ring_clk`` cycle after ``rst_n`` rises. The
                  route table and counters must be back at their reset values.
``reset_ring``    ``ring_rst_n`` alone for 8 cycles, starting in each cycle
                  from the second byte of a command frame to one cycle past
                  the end of its response in turn, with traffic running. A
                  read is sent in the first cycle after each ring reset and
                  must be done, and the interrupted write must have taken
                  effect or not.
``reset_both``    Both resets together at their minimum lengths, three times,
                  at random points in traffic and during a ring write to the
                  tile, each followed by a read in the first ``ring_clk``
                  cycle after the ring reset.
================  ============================================================

Every run ends by draining the tile, checking that all credits are back,
and sweeping the column store. It prints one line of totals, the two store
lines of section 1.4 and then ``BENCH PASS``. A failed check
prints ``BENCH FAIL`` with the reason and the cycle and stops the run. A
drain that takes too long fails, and a watchdog stops any run at 250 us.
The plusarg ``+trace_ring`` prints the ring pins in every cycle of
``ring_clk``.

1.4 Column store
----------------

The store has its own traffic source and scoreboard, which share nothing with
the link and ring traffic. The source draws from a random generator of its
own, seeded from the store stream of section 1.1, so the link and ring
stimulus of every run is the same as without the store. Its inputs change at
the falling edge of ``clk``.

The scoreboard is the class ``mcr_column_store_model`` of the model package.
It applies the rules of the interface specification, section 4.6, edge by
edge to the eight slots, the eight tags and the output register. A slot or
tag is unknown until a write or a reset edge loads it. The register's data
bits, its bits 130:128 and its tag are tracked apart, because a reset edge
makes bits 130:128 and the tag known while the data bits take the read
value, which may be unknown. After a load the register is known where the
value and tag that it took were known. The model also records what each
edge did to the register, as listed in the table below. Failure messages
name the last edge in these terms, and the store lines count them.

=======================  ====================================================
Edge                     Condition
=======================  ====================================================
Reset                    The core domain is in reset
Load                     ``fifo_load`` is 1, and ``fifo_empty`` is 0 or a bit
                         of ``fifo_write`` is 1
Hold, ``fifo_load`` 0    ``fifo_load`` is 0
Hold, nothing to take    ``fifo_load`` is 1, ``fifo_empty`` is 1 and no bit of
                         ``fifo_write`` is 1
=======================  ====================================================

``fifo_out``, on the bits that the model knows, and ``fifo_tag_out``, when
the model knows it, are compared with the model's register twice in each
cycle. The first comparison is made at the falling edge, after the rising
edge before it and before the inputs change. The second is made a quarter
period after the next inputs have been applied, when the outputs must still
hold their values, so it catches a path from the store's inputs straight
to its outputs. Where the slot or tag that the register reads is written at
the same edge, the register must take the old value.

While ``rst_n`` is low the source drives random values on every store input,
with any number of ``fifo_write`` bits set in half of the cycles, because
the specification lets the slots ignore ``fifo_write`` in reset. Outside
reset at most one bit of ``fifo_write`` is set. In every phase the source
also drives ``fifo_load``, ``fifo_tag_write`` and ``fifo_tag_in``. Where a
phase does not set them, ``fifo_load`` is random, ``fifo_tag_in`` is random,
and ``fifo_tag_write`` has no bit set in 40% of the cycles, all bits in 10%,
one bit in 20% and a random pattern in the rest.

In the first cycle after reset the source writes one slot, loads another
and drives a random pattern of tag writes. It then loads each slot and its
tag in turn, which must show the ``fifo_in`` of the last reset edge and a
tag of 0, except where the first cycle wrote them. The virus run then writes
as a column of the block does under the power workload, and the other runs
go through random phases of the kinds listed in the table below.

================  ============  ==============================================
Phase             Cycles        Stimulus
================  ============  ==============================================
Virus             whole run     A flit every cycle at a write pointer that
                                counts 0 to 7, with ``fifo_read`` equal to it,
                                ``fifo_empty`` 1 and ``fifo_load`` 1, so the
                                register loads every flit through the bypass.
                                The payload is inverted on every flit,
                                ``head`` and ``tail`` frame three-flit
                                packets, and ``poison`` is 0. Each header
                                writes a tag into the three places of the
                                next packet, as a grant would
Writes            8 to 64       A write to a random slot in 75% of the cycles,
                                random reads, ``fifo_empty`` 1 in 20%
Column            32 to 200     Write and read pointers and a valid bit of the
                                register that behave as the top's column. A
                                flit arrives in 65% of the cycles while the
                                column has room, and the register is taken
                                in 60%. ``fifo_load`` is 1 when the register
                                is empty or taken, and a flit that arrives
                                at an empty column passes through the bypass.
                                In 30% of the cycles one to three tags are
                                written from the write pointer on
Same slot         8 to 32       A read of one random slot. In 80% of the
                                cycles the slot is written at the edge that
                                loads it, and in 60% its tag is written with
                                the inverse of its value
Hold              64 to 400     No writes, random reads, ``fifo_empty`` 1 in
                                10%, a new random ``fifo_in`` every cycle
Bypass            8 to 48       ``fifo_empty`` 1 with random ``fifo_in``,
                                ``fifo_load`` 1 in 75% and a write in half of
                                the cycles, so the register loads only with a
                                write
Readback          8 to 24       No writes, every slot loaded in turn
================  ============  ==============================================

A write carries random data in about half of the writes. The others carry
the inverse of what the slot holds, all ones, all zeros, a single one or a
single zero, so that every bit of every slot changes in both directions. A
final sweep ends every run. It writes every slot and every tag with random
values, loads each slot with its tag, writes the inverses and loads them
again, and passes two inverse flits through the bypass. The run then fails
unless every bit of every slot, of every tag and of the bypass has been read
as 0 and as 1. A slot or the bypass counts as read at an edge at which the register took its
value and the comparison after that edge checked it. Reset edges count for
the data bits alone. A tag counts as read at a load that took its known
value.

Each run prints two store lines, whose fields are given in the table below.
Only cycles outside reset are counted, except where a field says otherwise.

=================================  ==========================================
Field                              Count
=================================  ==========================================
``writes``                         Bits of ``fifo_write`` set
``slot reads``                     Edges at which the register took a slot's
                                   known value and it was checked, reset
                                   edges included, with the fewest and most
                                   of one slot
``bypass reads``                   The same for ``fifo_in`` in the bypass
``same-slot writes``               Writes of a known slot at an edge that
                                   loads it (Same slot phase)
``reset edges``                    Edges modelled as reset edges
``loads``                          Load edges
``holds with fifo_load 0``         Hold edges with ``fifo_load`` 0
``holds with nothing to take``     Hold edges with nothing to take
``tag writes``                     Bits of ``fifo_tag_write`` set
``tag reads``                      Loads that took a known tag
``same-tag writes``                Writes of a known tag at an edge that
                                   loads it (Same slot phase)
=================================  ==========================================

As an example, ``traffic`` with seed 1, on a bench built outside the
sign-off command, gave the lines below. Its slot and bypass reads together
exceed its loads by its 65 reset edges.

.. code-block:: text

   store: 13105 writes, 17887 slot reads (2174 to 2298 a slot), 2276 bypass reads, 858 same-slot writes, 65 reset edges
   store register: 20098 loads, 16286 holds with fifo_load 0, 2299 holds with nothing to take, 63840 tag writes, 20098 tag reads, 572 same-tag writes

1.5 Readings of the specification
---------------------------------

Where the interface specification leaves a detail open, the testbench takes
the reading given in the table below and checks no more than that.

========================  ==================================================
Detail                    Reading
========================  ==================================================
Outputs low in reset      Only the core outputs, from the third cycle of
                          ``rst_n`` low. The ring node keeps answering.
Length 0                  Sent framed as one to three flits and dropped to
                          the tail.
Response node field       Not checked, because the tile has no index.
Access after core reset   A command in the first ``ring_clk`` cycle after
                          ``rst_n`` rises may be done or not ready, and its
                          write must match the answer.
Both injection bits       After writing 3 to the control register, bit 1
                          must read 1 and bit 0 is not checked.
Busy                      In a burst without passed frames, a command may
                          be done only if every earlier done response
                          began no later than two cycles after its last
                          byte. A response that follows another of the
                          node's responses within two idle cycles counts
                          from the start of that one. A command may be
                          busy only if an earlier done response began
                          after its first byte.
Held passed frames        A passed frame may leave four cycles late while
                          a response of the node is due or going out, and
                          until the input has been idle for six cycles
                          after it. The specification gives two cycles and
                          does not say what happens when a passed frame
                          meets a response.
Store reset edges         The slots, tags and output register take their
                          reset values at every rising edge after one at
                          which the tile's reset register took ``rst_n``
                          low, which is 65 edges for a reset of 64 cycles.
                          The first edge of a run, before that register has
                          taken any value, is not modelled.
Store in reset            ``fifo_write`` and ``fifo_tag_write`` may hold any
                          pattern while ``rst_n`` is low. Outside reset at
                          most one bit of ``fifo_write`` is set.
``fifo_out`` in reset     Checked like any other cycle, against the reset
                          values of the specification. The data bits are
                          checked where the read value is known.
Unknown store values      A slot or tag that nothing has loaded since the
                          start of the run holds no defined value. Register
                          bits taken from it are not checked until a known
                          value is loaded over them.
========================  ==================================================

1.6 Not covered
---------------

Route entries are written only while the link is idle, so the rule that a
packet split during a write may send each group by either value is not
exercised. A double injection at one bit number, a header with both a bad
CRC and an empty bitmap, and scan shift are not exercised. The tile's port
budgets and the block's credit limits are outside this testbench. Ring
bursts hold at most six frames, so a longer unbroken stream of passed
frames is not sent, and no burst meets a core reset.

The column store is simulated without delays, so a path from an input
straight to ``fifo_out`` or ``fifo_tag_out`` is found only where it changes
a value at the comparison made with the next inputs applied. The store's
port budgets are not checked. Two bits of ``fifo_write`` set outside reset
are never driven, because the specification forbids them. In the ``virus``
run ``fifo_empty`` is 0 only in the cycles after reset and in the final
sweep, so the slots are read only there. Its register never holds with
nothing to take, which the other runs cover.

1.7 Results
-----------

All twelve runs pass on the current RTL, with the column store's output
register and tags, under the sign-off bench check (``make bench-tile``),
which passed all 16 of its items. The figures are ``bench_flit_permille``
1000 and ``bench_first_branch_cycles`` 10, for a three-flit packet, as
before. The runs are listed in the table below. The traffic figures are
those of the link and ring stimulus, which the store does not change. The
simulated times, as Verilator rounds them, and the figures of the store
lines (section 1.4) are those of sign-off run S34.

===============  ======  ==============================  =========  ======  ======  ======  ======  ======
Run              Result  Traffic                         Simulated  Store   Slot    Bypass  Loads   Tag
                                                                    writes  reads   reads           reads
===============  ======  ==============================  =========  ======  ======  ======  ======  ======
``virus``        Pass    16 packets, 1,024 branches      3 us       3,157   81      3,166   3,182   3,182
``latency``      Pass    36 packets, 84 branches         1 us       377     556     94      586     586
``broadcast``    Pass    8 packets, 512 branches         2 us       343     774     99      808     808
``traffic``      Pass    240 packets, 3,894 branches     39 us      13,105  17,887  2,276   20,098  20,098
``short``        Pass    1,122 packets, 5,015 branches   25 us      7,238   11,141  1,445   12,521  12,521
``errors``       Pass    399 packets, 386 ring commands  57 us      19,688  26,473  3,561   29,970  29,970
``ring``         Pass    748 ring commands, 60 busy      105 us     31,860  48,621  5,337   53,894  53,894
``ring_stream``  Pass    894 ring commands, 190 busy     104 us     34,103  48,280  6,184   54,399  54,399
``escape``       Pass    30 packets, 1,080 branches      4 us       1,224   1,644   284     1,864   1,864
``reset_core``   Pass    100 packets, 3 core resets      3 us       1,085   1,602   277     1,686   1,686
``reset_ring``   Pass    42 packets, 12 ring frames cut  5 us       1,719   2,367   330     2,633   2,633
``reset_both``   Pass    150 packets, 4 core resets      10 us      3,678   4,674   896     5,313   5,313
===============  ======  ==============================  =========  ======  ======  ======  ======  ======

Seeds 2 to 4 of every run passed in Verilator outside the sign-off command
with the bench before the output register and tags. No result of them with
the current bench is recorded.

To see the store checks fail, copies of the RTL were made with one fault at
a time in ``mcr_column_output``, and ``traffic``, ``reset_core`` and
``virus`` were run on each with the current bench, built outside the
sign-off command. A copy of the bench with a fault of its own was run on
the RTL in the same way. Every fault failed at least two of the three runs,
as shown in the table below.

=================================================  ==============================
Fault                                              Runs that failed
=================================================  ==============================
Register loads whenever the column holds a flit    All three
or a slot is written, ignoring ``fifo_load``
Register takes the tag written at the same edge    All three
Bypass never taken, so the register loads only     All three
from a slot
Register loads whenever ``fifo_load`` is 1         ``traffic`` and ``reset_core``
Bits 130:128 not cleared in reset                  All three
Tags take ``fifo_tag_in`` in reset                 All three
Data bits cleared in reset                         All three
``fifo_out`` taken from the read value without     All three
the register
Register shows the next edge's value early         All three
Tag writes with more than one bit set ignored      All three
Register takes tag ``fifo_read`` + 1               All three
Bench copy holding bit 4 of ``fifo_tag_in`` at 0   All three
=================================================  ==============================

The register that loads whenever ``fifo_load`` is 1 passed ``virus``,
because that run never holds with nothing to take. The register that shows
the next value early failed ``traffic`` and ``virus`` at the comparison with
the next inputs, and ``reset_core`` at the comparison after the edge. The
bench fault failed at the end of each run, with ``store tag 0: bits 10000
never read as 1``. The faults of the four-state reset check are given in
section 3.2. The runs on earlier RTL described below were made with the
bench before its streams were split.

``ring_stream`` failed on an earlier ring node, which lost the busy answer
to a command that arrived while one of its responses was held behind a
passed frame. It passes with seeds 1 to 5 on the current node.

The checks of the split after the tail, the header timing and the branch
flits were also run on the RTL before its split waited for the tail. Every
run failed, at the first request that came before or less than three cycles
after its tail. With that check taken out of a copy of the testbench,
``latency`` failed on its table (a two-flit packet's request three cycles
after the header, against four), and ``virus``, ``traffic``, ``short``,
``errors`` and ``reset_core`` on a branch that stopped inside its flits.

1.8 Mutants
-----------

The sign-off mutant check was run with the default draw on the current RTL
and bench. It caught 30 of 30 mutants over all modules and 20 of 20 in
control logic, as it did with the bench before its streams were split. One
more drawn mutant was proved to change no output, and two were set aside by
the check's rule and redrawn. One mutant of the draw is in the store, slot
3's bit 34 inverted, and ``latency`` caught it.

With the bench before its streams were split, two more draws (``--seed 2``
and ``--seed 3``) were run to reach more of the store. They caught 27 and 26 of 30 over all modules, and 20 and 18 of 20 in
control logic, which meets both bars. Their three store mutants were all
caught by ``latency``, as the table below shows. Their survivors are outside
the store, and are listed after it.

=====  ==============================================  ==============
Seed   Store mutant                                    Caught by
=====  ==============================================  ==============
2      Bit 125 of slot 5 inverted                      ``latency``
2      Reset input of slot 3's clock gate inverted     ``latency``
3      Bit 101 of slot 3 stuck at 1                    ``latency``
=====  ==============================================  ==============

The survivors of these two draws are a lost reset of the branch queue's
order and send state, the split engine's ``last_vc`` stuck or kept through
reset, two faults in the SEC-DED decoder's data flip, a constant of the
split engine's waiting slot, the branch queue's allocation stuck at 0 for
``order_head``, and the ring node's ``frame_write`` inverted in ring reset.
No test was added for them.

The survivors of earlier draws and what answers them are listed in the
table below.

======================  ========================  ==============  ==================
Place                   Mutant                    Caught by       Symptom
======================  ========================  ==============  ==================
mcr_ring_node.v:279     Output mode after a sent  ``ring``        Passed byte seven
                        response                                  cycles late
mcr_split_engine.v:127  Link load while a header  ``short``       Tile did not drain
                        waits
mcr_secded_decode.v:56  Syndrome bit 2 stuck in   ``errors``      Payload flit not
                        a check-bit flip                          poisoned
======================  ========================  ==============  ==================

The decoder mutant sits in the comparator of check bit 1, so a single error
at any check bit is still corrected. It shows only on a double error at
check bits 129 and 130, whose syndrome it takes for a single error.

2 Block testbench
=================

The testbench ``brezice_mcr_tb`` in tb/block/ checks the block top
``brezice_mcr`` with its eight tiles against the interface specification. It
takes the place of the eight link senders, the eight column receivers and the
outside of the register ring, and imports ``mcr_model_pkg`` for the CRC-16,
the header check and rewrite, the split rule and the tile registers.

2.1 Stimulus
------------

``clk`` runs at the period given by ``+period_ns`` (1.0 ns when it is absent)
and ``ring_clk`` at 10 ns, with a phase drawn for the run. Inputs
are driven and outputs sampled at the falling edge of their clock, and
``scan_en`` and ``scan_in`` are held at 0. Every run begins with both resets
at their minimum lengths. A reset pin changes at a random point of the clock
cycle, because both pins are asynchronous at the block.

Each link sender holds zero credits after a core reset, adds one for each
pulse on ``link_credit`` and spends one for each flit. It sends packets in
order or interleaves the flits of all VCs that hold a credit, with a chosen
share of idle cycles. The ``protocol`` run can also make a sender keep its
packets in queue order across VCs, or leave ``link_valid`` low for one to
three cycles between the flits of each packet. Header bits 68:66 carry the
source tile, bits 70:69 the VC and bits 90:71 a packet number, so that every
flit on a column bus can be traced to its packet. The other bits of 111:66
are random.

Each column receiver takes a flit in every cycle in which ``col_valid`` and
``col_ready`` are both 1, with ``col_ready`` drawn at random at a rate set
per run and per column. It keeps ``CREDIT_INIT`` (8) places for every port
and VC, and frees each flit after a random delay by a return on
``credit_valid``, ``credit_port`` and ``credit_vc``, one per column and
cycle. A run can withhold the returns of chosen ports and VCs and give them
back later, or give back a single withheld return in a chosen cycle. It can
also let a port and VC return at most one credit in N cycles, and hold
``col_ready`` of a column high one cycle in N. The senders and receivers are held in reset whenever ``rst_n`` is low
and leave it as ``rst_n`` rises. In the middle of each reset they drive
random values on ``link_*``, ``credit_*`` and ``col_ready``, which the block
must ignore.

The random streams of a run are seeded as in section 1.1 and serve the
purposes listed in the table below. The link and column streams are drawn a
fixed number of times for every sender and every column in every cycle
outside reset.

===============  ==========================================================
Stream           Draws
===============  ==========================================================
Packets          Packet contents, bitmaps, VCs, lengths and kinds
Sequence         Test choices and waits, ring addresses and data, injected
                 bit numbers, the ``ring_clk`` phase, the ``col_ready``
                 rates of ``backpressure``
Links            Idle cycles of each sender, its choice of VC and the gaps
                 between flits
Columns          ``col_ready`` and the delay of each credit return
Resets           The point in the clock cycle at which a reset pin changes,
                 and the inputs driven in reset
Offsets          Start offsets of ``offsets``, and of ``virus`` with
                 ``+start_offsets``
===============  ==========================================================

The ring outside sends command frames of three bytes followed by an idle
cycle and assembles the response frames. Some register accesses run with
``ring_clk`` faster than specified, to keep the runs within their time
budget, as listed in the table below. Every other ring access, the measured
windows of ``virus`` and ``offsets`` and every reset outside the reset
answer sweep run at the specified 10 ns.

==============  ==========================================================
Run             ``ring_clk`` period
==============  ==========================================================
``virus``       1.3 ns while the 448 route entries are loaded, 10 ns after
``offsets``     0.5 ns while the 448 route entries are loaded, 10 ns after
``ring``        2.3 ns for the accesses to every tile, 1.3 ns for the late
                response sweep, 1.0 ns (the ``clk`` period) for the reset
                answer sweep, 10 ns for the agent registers, the busy
                answer and the first time-out
``mixed``       1.3 ns for the header injection sweep
``reset_ring``  0.5 ns for the route table read-back
``reset_core``  1.3 ns for the route change in traffic
Every run       1.3 ns for the counter reads at its end
==============  ==========================================================

2.2 Checks
----------

The checks made in every run are listed in the table below.

=================  ========================================================
Item               Rule
=================  ========================================================
Branches           Every branch that the model splits from a good packet
                   arrives exactly once, on column P[5:3] with ``col_port``
                   P[2:0] and ``col_vc`` equal to the packet's VC on every
                   flit. The header is the packet's header with the subset
                   bitmap and a new CRC, the payload equals the link
                   payload, and ``col_head`` and ``col_tail`` frame it.
Order              Packets are contiguous on a column. The branches of one
                   source tile and VC arrive on each column in split order.
Split after tail   No branch is on a column bus before its packet's tail has
                   been sent, nor earlier than 10 cycles after the tail was
                   on the link pins.
Column bus         A flit shown while ``col_ready`` is low stays on the bus
                   unchanged, with ``col_valid`` high, until it is taken.
                   Once a packet's header has been taken, ``col_valid``
                   stays 1 until its tail is taken.
Poison             ``col_poison`` is set exactly on the branch headers of a
                   packet whose stored header holds an armed double error.
Downstream room    No port and VC of a receiver ever holds more than 8
                   flits.
Waits              No request waits more than 200 cycles with credit,
                   bounded from the pins as in section 2.10, unless
                   ``col_ready`` of its column was low in that time. A
                   run with a longer wait fails at its end, after all its
                   other checks.
Link credits       A sender never holds more than three credits of a VC, and
                   holds exactly three of every VC when the block has
                   drained. The first credits after ``rst_n`` rises come
                   4 to 16 cycles later.
Core reset         From the 16th cycle of ``rst_n`` low until it rises,
                   ``col_valid`` and ``link_credit`` are low. Random inputs
                   in reset give no branch and no overflow flag.
Ring               Every response has three bytes on consecutive cycles,
                   bit 7 set, the command's sequence bit and address, a
                   status that the case allows and the model's value after
                   the access. A tile's answer carries the command's hop
                   count as its node, an answer made by the agent carries
                   node 0. No response comes that was not asked for.
Registers          At the end of every run the four error counters of every
                   tile must equal the model's, the overflow flags must be
                   those that the run provoked, and the request error flags
                   must be 0.
Progress           A run fails when no flit or credit moves for 4,000
                   cycles while branches are outstanding, and a watchdog
                   stops any run at 400 us.
=================  ========================================================

2.3 Runs
--------

Each run is chosen by ``+test=NAME`` and seeded by ``+seed=N``. The runs are
listed in the table below.

================  ==========================================================
Run               Stimulus and run-specific checks
================  ==========================================================
``virus``         The route tables are loaded over the ring so that tile t
                  sends group g to port (g + 8t) mod 64. Every tile then
                  sends three-flit broadcasts to all 64 groups back to back
                  on VCs 0 and 1, each flit the inverse of the one before.
                  ``+virus_vcs=1`` keeps to VC 0, and ``+virus_vcs=4`` uses
                  all four VCs with the escape tables loaded as well.
                  Prints ``FIGURE flit_permille``, the flits of the slowest
                  tile on the column buses per 1,000 cycles over a window of
                  3,000 cycles, and ``FIGURE virus_start_ns`` and
                  ``FIGURE virus_end_ns`` around that window.
                  ``+start_offsets`` holds back each tile's first packet by
                  0 to R - 1 cycles, drawn from the offsets stream, where R
                  is one rotation of the columns: 8 columns by 8 ports by
                  the number of VCs by 3 flits, 384 cycles on two VCs. The
                  window then starts later by the largest offset. The run
                  only measures with it, and ``offsets`` holds random
                  offsets to a limit.
``latency``       One packet at a time into the idle block, one of each
                  length from one to three flits from every tile, on random
                  VCs, with the flits on consecutive cycles. The first
                  branch of a packet of L flits must reach its column bus L
                  + 9 cycles after its header was on the link pins. Prints
                  ``FIGURE first_branch_cycles``, the worst count. In the
                  sign-off list these packets are sent in ``start_state``.
``contention``    Every tile sends to the same pairs of columns at once, on
                  all VCs, with credit returns delayed by 0 to 40 cycles.
                  Then each tile alternates two columns on one VC: eight
                  flits use up the credit of the port of its head branch,
                  with the returns withheld, one packet goes to the other
                  column, and six one-flit packets follow that go to the
                  head port and the other column, two of them also to a
                  second port of the head's column. Exactly five branches
                  of each tile must arrive, and none more in the next 200
                  cycles, before the returns are given back. Run twice with
                  other VCs and columns.
``backpressure``  Random traffic with ``col_ready`` at a random rate of 15%
                  to 85% on each column. Then the held done mark case: on
                  each VC in turn, every tile sends into the idle block, to
                  its own column, a one-flit packet, a two-flit packet A and
                  a one-flit packet B, 18 times. B's header slot is done at
                  the rewrite of its last split and A's payload slot only
                  when A's last branch sends it, so the buffer control must
                  hold B's done mark. B goes to one to six ports, which moves
                  the rewrite of its last split from two cycles before A's
                  payload flit to three cycles after it, so that B's mark is
                  held with one and two ports, done in the same cycle as A's
                  with three, and not held with more. Each triple moves B on
                  by one slot.
``starved``       Credit returns of VCs 0 and 1 on columns 2 and 5 are
                  withheld while minimal and escape packets go to those
                  columns. At least 40 escape branches must arrive there,
                  and every escape packet must have left its sender, before
                  the returns are released. Then a starved VC, first VC 0
                  and then escape VC 2: every tile sends three-flit packets
                  to ports 1 to 7 of its own column on the three other VCs,
                  alone and then beside four packets of the starved VC to
                  port 0, whose returns are withheld, so that after its 8
                  credits the VC is refused. Each measured window is 2,000
                  cycles long and starts 300 cycles after the packets are
                  queued, and the withheld returns are given back 1,000
                  cycles into it. Each loaded VC of each tile must keep 95%
                  of its own rate alone, the starved VC's next grant must
                  come within 200 cycles of its first returned credit, and
                  all its packets must leave. Prints ``FIGURE
                  starved_vc_ratio_permille``, the lowest share in per
                  mille, and ``FIGURE starved_vc_wait_cycles``, the longest
                  of those grants.
``mixed``         One-, two- and three-flit packets, a quarter of them with
                  a bad CRC, an empty bitmap or a length of 0, with the VCs
                  interleaved on the links. The error counters of every tile
                  are read back and cleared. A single and a double injection
                  are armed and checked on the next packet, with the
                  corrected and uncorrectable counts. Then every tile takes
                  13 injections into the header of its next packet: each of
                  the nine check bits alone, three pairs of check bits, a
                  bit below 64 with a check bit, and one data bit alone.
                  Last, the CRC and format error counters of every tile are
                  cleared and then take five CRC errors and six format
                  errors.
``ring``          Agent registers, a hop count above 8, writes and reads of
                  route entries, injection registers and unused addresses on
                  every tile, then traffic through the loaded tables. A
                  second command while one is outstanding must be answered
                  busy. An extra credit return must set the column's
                  overflow flag and leave the count at 8. With ``clk``
                  stopped a read must time out, a second read of that tile
                  must be answered busy by its node, and the node's late
                  response must be discarded while a command with the other
                  sequence bit is outstanding. In the late response sweep,
                  for each tile t from 0 to 6, a read of tile t times out
                  with ``clk`` stopped, and ``clk`` restarts 2t - 15 to
                  2t - 5 ring cycles after a read of tile t + 1 is sent, so
                  that this read passes tile t around the time of its late
                  response. Every read of tile t + 1 must be done, and the
                  time-out count must match at the end. In the reset answer
                  sweep a read of tile t times out with ``clk`` stopped,
                  ``rst_n`` falls, and ``clk`` restarts at an offset from a
                  second read of tile t, so that the node answers it next to
                  the not-ready late response of the first. The offset at
                  which tile 0's answer turns from not ready to busy is
                  searched first, and every tile then takes the offset 4
                  ring cycles below it, moved by two ring cycles per node.
                  Every second read must be answered busy or not ready.
``reset_core``    ``rst_n`` alone in mid-traffic, three times, with a ring
                  write in its handshake as the reset arrives. The third
                  reset is held for 120 cycles of ``ring_clk`` and a command
                  sent in it must be answered not ready. Traffic is queued
                  and a command is sent in the first cycle after each
                  reset. Route entries and registers must be back at their
                  reset values. Three more resets follow with every tile
                  sending three-flit packets to its own column on all VCs,
                  so that every tile is in the middle of a branch, each
                  reset four cycles later than the one before. Traffic to every column
                  follows each reset. The agent's flags are read before
                  each reset and after the traffic that follows it. Last, a
                  read of a route entry at its reset value is sent to tile 0
                  with ``rst_n`` falling after a delay, and the delay at
                  which the answer turns from not ready to done is searched.
                  Every tile then takes a reset 4 cycles of ``clk`` after
                  that delay, moved by two ring cycles per node, where
                  the core has ended its part of the handshake and the node
                  has not yet seen it. A done answer must carry the entry's
                  value.
                  Then ``rst_n`` falls while tile 0 holds column 0 with a
                  run of three-flit branches to its eight ports and the
                  other tiles wait there, and traffic to every column
                  follows. Last, tile 0's minimal and escape entries of
                  groups 0 to 3 are moved to column 7 over the ring while
                  the other tiles' traffic runs, tile 0 then sends through
                  them, and the entries are read back.
``reset_ring``    ``ring_rst_n`` alone for 8 cycles, starting in each cycle
                  of a write to a tile in turn, from its first byte to its
                  response, with traffic running. An agent read is sent in
                  the first cycle after each reset, the write must have
                  taken effect or not, and the route entries must survive.
                  Last, every minimal and escape entry of every tile is read
                  with a data byte whose bits 5:0 are the inverse of the
                  entry, and must read its value.
``reset_both``    Both resets together at their minimum lengths, three
                  times, in traffic and during a ring read, each followed by
                  traffic and a read in the first cycle after the resets.
``protocol``      The cases named after the counterexamples of the protocol
                  models, and then the arbitration cases, in the order of
                  section 2.6.
``start_state``   One one-flit packet from every tile to groups of its own
                  column, queued before the start-up reset ends, so that its
                  header leaves with the first credit, from a random power-
                  up state (``+verilator+rand+reset+2``). Tile t sends on VC
                  (t + k) mod 4, with k from the packets stream, so every VC
                  is taken by two tiles. The first branch of every packet
                  must reach its column bus 10 cycles after its header was
                  on the link pins. The run then sends the packets of
                  ``latency``, and lone packets into the idle block after a
                  run of 24 grants by one tile at a column, after turns
                  passed between two tiles there, after a credit refusal
                  whose credit has come back, and after a core reset, and
                  each first branch must take L + 9 cycles. Last, in each of
                  four core resets every VC of every tile has its three
                  slots full, more than one packet's branches outstanding
                  and its requests ungranted, and in reset k the first
                  packet of VC (t + k) mod 4 of tile t is queued in the
                  reset and must take 10 cycles.
``offsets``       The route tables of ``virus`` are loaded, and tile 7
                  starts one cycle after the others, the case of row S9 of
                  the design review. Then 16 draws of start offsets of 0 to
                  383 cycles, one rotation of the columns, start the tiles
                  one draw after another, each from the idle block. Each
                  start is measured over 2,000 cycles from 400 cycles after
                  its last tile has started, and the queues are then cut to
                  the packets begun and drained. The slowest tile must send
                  900 flits per 1,000 cycles in every start. Prints ``FIGURE
                  late_tile_permille`` for tile 7 late, and ``FIGURE
                  offsets_min_permille`` and ``FIGURE
                  offsets_mean_permille`` over the draws.
================  ==========================================================

Every run ends by draining the block, checking that all credits are back,
and printing the count of waits, ``FIGURE wait_cycles`` (the longest wait
held to the limit), one line of totals and then ``BENCH PASS``. A failed check
prints ``BENCH FAIL`` with the reason and the cycle and stops the run.

2.4 Readings of the specification
---------------------------------

Where the interface specification leaves a detail open, the testbench takes
the reading given in the table below and checks no more than that.

========================  ==================================================
Detail                    Reading
========================  ==================================================
Outputs low in reset      From the 16th cycle of ``rst_n`` low, since the
                          reset passes a synchroniser and a pipeline first.
Access after ring reset   A frame sent in the first cycle after
                          ``ring_rst_n`` rises may be lost. If no answer
                          comes within 32 cycles it is sent again and must
                          be answered.
Link credit use           A credit may be spent in the cycle in which its
                          pulse is on ``link_credit``.
VC interleaving           The flits of packets on different VCs may
                          interleave on a link.
Length 0                  Sent framed as one to three flits and dropped to
                          the tail.
Poisoned header           Its data is not compared, because the codeword's
                          bit order is not specified. Double injections use
                          bit numbers below 64 or from 128 to 136, which the
                          tile testbench also takes as the check bits.
Busy from the agent       Provoked only with a tile command, for which the
                          specification says it is not forwarded.
Time-out                  Provoked by stopping ``clk``, so that a node's
                          handshake stays open.
Data byte of a read       Ignored by the tile. Reads carry 0, a random byte
                          or the inverse of the entry.
Reset after a handshake   A read whose handshake the core has finished when
                          ``rst_n`` takes hold may be answered done or not
                          ready. A done answer carries the value read.
Answers in reset          A command that finds its node's handshake open, or
                          its core in reset, is answered at once even while
                          the node sends a late response, since the node has
                          room for two responses.
Packet on the column      ``col_valid`` stays 1 from a packet's header to
                          its tail, because the packet reaches the column's
                          buffer on consecutive cycles and the buffer is
                          read in arrival order.
Wait without credit       Cycles in which the bench's count of a request's
                          port and VC is below its length are not counted in
                          its wait, because the credit is then downstream,
                          and the bound of the top microarchitecture,
                          section 3.7, assumes that it comes back.
Wait, column held         A wait in which ``col_ready`` of the request's
                          column was low is not held to the limit, because
                          the room in the column's buffer is not seen at the
                          pins.
Credit trickle            A three-flit packet among one-flit packets on a
                          port whose credit comes back one flit at a time
                          has no stated bound. Its wait from the head of its
                          queue is printed.
Route change in traffic   A tile's entries change over the ring while the
                          other tiles send and its own link is idle.
========================  ==================================================

2.5 Not covered
---------------

The order between tiles on one column is not checked, because the grant
order is internal. The offer and decision cycles are internal too. A grant
stage that paces its offers wrongly, or a slice that grants while its column
is busy, therefore shows only where a flit leaves a tile outside its window
and meets another tile's flit at the column, or where the latency of an idle
block is checked. Route entries are written only while the tile's link is idle. The
24-cycle bound on a node's response is not checked at the block, where the
agent's own delays are added. Scan shift is not exercised.

The two reset sweeps aim at points found by a search on tile 0 and moved to
the other tiles by the two ring cycles per node of the specification. A tile
whose handshake took longer than tile 0's would be tested away from its
window.

A done mark must be held only when a newer packet's header slot is done
before, or in the same cycle as, an older packet's payload slot. Because a
packet is split only after its tail has arrived and a VC has three slots,
that takes a two-flit packet followed on its VC by a one-flit packet whose
last split comes no later than the first packet's payload flit. Random
traffic seldom does this: in ``backpressure`` its rounds hold marks on 15 of
the 96 slots of the block and two in one cycle once, so the held done mark
case makes it happen on every slot.

The start-state check sees one power-up state per run and, in each tile,
only the VC whose header leaves with the first credit. A waiting count that
the start-up reset fails to clear is therefore found only where the power-up
state leaves it at 3 on that VC (section 2.8).

A wait is bounded at the pins, not seen (section 2.10). The bench cannot
tell when a tile splits a branch, nor how much room a column's buffer has,
so the estimate can exceed the true wait, and waits in which a column's
``col_ready`` was low are not held to the limit. The room that a column
keeps for a long-waiting offer while ``col_ready`` is low is therefore
checked only by the drain of ``credit_trickle`` and ``holder_run_held`` and
the wait that the former prints.

2.6 Protocol and arbitration cases
----------------------------------

Each counterexample in Brezice-MCR protocol models, section 6, has a case
of the same name in the ``protocol`` run. The bench does not reach inside
the block, so where the bench tests of that document's section 6.1 ask for
an assertion on a column slice or on a tile's branch pins, the case checks
instead what the block pins show, with every check of section 2.2 in force.
The cases are listed in the table below.

=================================  =============================================
Case                               Stimulus and checks
=================================  =============================================
``follower_retry``                 Returns of port 0, VC 0 are withheld while
                                   tile 1 uses up its 8 credits. Tile 0 then
                                   sends four one-flit packets to groups 0, 1
                                   and 2 on VC 0, and no branch of it may
                                   arrive in 100 cycles. The returns are given
                                   back one a cycle, and every branch of tile 0
                                   must arrive within 100 cycles of the last.
                                   A second pass with full credit has tile 2
                                   send one-flit packets to port 3 in the same
                                   cycles, and tile 0 must be done within 400
                                   cycles.
``column_room``                    ``col_ready`` of column 0 is held low for
                                   60 cycles while every tile sends two
                                   three-flit packets on a port and VC of its
                                   own in column 0. Exactly three tiles must
                                   return three or more link credits in that
                                   time, which only a tile whose first packet
                                   was granted and sent can do. A second pass
                                   sends one-flit packets from tiles 0 to 3
                                   and two-flit packets from tiles 4 to 7,
                                   with the checks of section 2.2 only.
``escape_past_starved_minimal``    Returns of VCs 0 and 1 are withheld on
                                   every port. Tiles 0 and 1 send three-flit
                                   broadcasts on VCs 0 and 1 until their
                                   links are idle for 100 cycles, and then 20
                                   escape packets each, of one to three flits
                                   to one to four groups. Every escape packet
                                   must be delivered within 2,000 cycles while
                                   both minimal VCs of both tiles still hold
                                   packets, and then the returns are released.
``column_busy``                    Tile 1 sends 20 three-flit packets on VC 2
                                   to group 0 and tile 0 sends 20 two-flit
                                   packets on VC 0 to group 1 at link rate,
                                   with each credit returned one cycle after
                                   its flit leaves. A second pass sends
                                   one-flit packets from tile 0.
``offer_pacing``                   Tile 0 sends, in queue order, eight pairs
                                   of a two-flit packet on VC 0 to group 0 and
                                   a one-flit packet on VC 2 to group 8, then
                                   four three-flit packets on VC 1 to groups 0
                                   and 8, with no other traffic. A second pass
                                   adds one-flit packets from every other tile
                                   to groups 0 to 15.
``payload_gaps``                   Tile 0 sends two- and three-flit packets on
                                   VCs 0 and 2 to groups 0 and 8, with
                                   ``link_valid`` low for one to three cycles
                                   between flits, while tile 1 sends one-flit
                                   packets to group 1 at link rate. Then eight
                                   such packets go one at a time into the idle
                                   block, and the first branch of each must be
                                   on its column bus exactly 10 cycles after
                                   the tail was on the link pins.
=================================  =============================================

The run then takes the arbitration cases of the top microarchitecture,
sections 2.3 and 3.3 to 3.7, listed in the table below.

=================================  =============================================
Case                               Stimulus and checks
=================================  =============================================
``holder_run``                     Tile 0 sends 16 three-flit broadcasts to the
                                   eight ports of column 0 on VCs 0 and 1, a run
                                   of 128 grants, and tiles 1 to 7 send three
                                   one-flit packets each to ports of column 0,
                                   starting 50 to 110 cycles later. Every wait
                                   is held to the limit of section 2.2.
``holder_run_held``                The same, with ``col_ready`` of column 0 low
                                   for 100 cycles in the middle of the run.
                                   Everything must drain.
``return_at_refusal``              Tile 1 uses 6 of the 8 credits of port 0, VC
                                   0 with the returns withheld, and tile 0 then
                                   sends a lone three-flit packet there, whose
                                   decision falls 7 cycles after its header. One
                                   withheld return is given back 2 to 12 cycles
                                   after the header, one offset a pass, so that
                                   it reaches the slice in each cycle around the
                                   refusal. The packet must be delivered within
                                   150 cycles.
``escape_beside_refused_minimal``  Port 0 of column 0 returns one credit in 16
                                   cycles, which one-flit packets of tiles 1 to
                                   3 on VC 0 take, while tile 0 has eight three-
                                   flit packets on VC 0 there. Tile 0 then sends
                                   20 escape packets on VC 2 to port 1 of the
                                   same column, which must all be delivered
                                   within 2,000 cycles while its VC 0 still
                                   holds packets, with their waits held to the
                                   limit.
``credit_trickle``                 Tile 0 sends a three-flit packet on VC 0 to
                                   port 0 of column 0 among 20 one-flit packets
                                   from each of tiles 1 to 7. In the first pass
                                   they share its port and VC, whose credit
                                   comes back one in four cycles, and in the
                                   second they go to ports 1 to 7 with
                                   ``col_ready`` of column 0 high one cycle in
                                   four. Everything must drain, and the three-
                                   flit packet's wait from the head of its queue
                                   is printed as ``FIGURE trickle_wait_cycles``
                                   and ``FIGURE slow_column_wait_cycles``.
``credit_sparse``                  On each column in turn, tile 1 sends 30
                                   one-flit packets and tile 0 one three-flit
                                   packet, 40 cycles later, to port 0 on VC 0,
                                   whose credit comes back one in 50 cycles.
                                   The three-flit packet must leave before 15
                                   of the one-flit packets, 8 of which take
                                   the initial credits. The most that left
                                   before it is ``FIGURE
                                   sparse_behind_packets``.
=================================  =============================================

2.7 Results
-----------

The bench was run under the sign-off bench check (``make bench-block``) in
CI on a clean clone of commit 2e1083b, with the arbitration of the top
microarchitecture, sections 2.2, 2.3, 3.3 and 3.7, and the branch queue of
the tile microarchitecture, section 5. All twelve runs pass. CI on a clean
clone of commit 16aadc1, with the column output unit and the four
``protocol`` cases of the mutant paragraph below, gave the same figures in
every run, 85 s in all, and the mutant check there caught 29 of 30 and 19
of 20 control mutants. The runs are
listed in the table below, with the wall seconds that each took on the
loaded machine and the figures that it printed.

=================  ======  =======  ============================================
Run                Result  Seconds  Figures
=================  ======  =======  ============================================
``virus``          Pass    14.7     ``flit_permille`` 990, ``wait_cycles`` 5
``offsets``        Pass    24.4     ``late_tile_permille`` 981,
                                    ``offsets_min_permille`` 958,
                                    ``offsets_mean_permille`` 964,
                                    ``wait_cycles`` 127
``contention``     Pass    2.9      ``wait_cycles`` 65
``backpressure``   Pass    2.4      ``wait_cycles`` 24
``starved``        Pass    9.0      ``starved_vc_ratio_permille`` 979,
                                    ``starved_vc_wait_cycles`` 13,
                                    ``wait_cycles`` 177
``mixed``          Pass    8.9      ``wait_cycles`` 31
``ring``           Pass    18.1     ``wait_cycles`` 69
``reset_core``     Pass    9.4      ``wait_cycles`` 185
``reset_ring``     Pass    25.7     ``wait_cycles`` 19
``reset_both``     Pass    3.3      ``wait_cycles`` 38
``protocol``       Pass    4.3      ``trickle_wait_cycles`` 142,
                                    ``slow_column_wait_cycles`` 131,
                                    ``wait_cycles`` 166; with the
                                    ``credit_sparse`` case added (run
                                    S27), ``sparse_behind_packets`` 12
``start_state``    Pass    3.6      ``first_branch_cycles`` 12, ``wait_cycles``
                                    49
=================  ======  =======  ============================================

The fault cases of section 2.11 on the same commit (``make bench-faults``,
run K2) pass but for the common starts 0 and 2 of ``lockstep``, which
settle at 982 against 990: the tiles form a train whose packet starts lie
48 cycles apart, and a tile that joins it out of phase loses one offer a
rotation.

The mutant check in the same CI run caught 27 of 30 mutants and 16 of 20
control mutants, above its bars of 85% and 70%. Control mutant 93 holds
column 7's reservation owner test at 0, so the reservation lapses at each
wake there; the ``credit_sparse`` case of ``protocol`` was written for it,
fails a copy of the RTL with that test at 0 in every slice (30 of 30
one-flit packets left first at column 0), and with it the mutant check
catches 27 of 30 and 17 of 20 (``signoff run --only mutants``, run S28).
Four cases at the end of ``protocol``, after ``credit_sparse``, were written
for the six other survivors. They catch five of them, and the sixth, mutant
3, changes no output. Each case was seen to fail on a copy of the RTL of
commit caf2d66 with its mutant applied by hand to the named instance alone,
and all twelve runs pass on that commit's RTL. The cases are given in the
table below, with the figure that each printed or failed on for the mutated
copy and for the RTL.

=========  ========================================  ================  ========================  ======================
Survivor   Mutant                                    Case              Mutated copy              RTL
=========  ========================================  ================  ========================  ======================
1          Bit 2 of column 5's waiter count held at  ``four_waiters``  Tile 1 shown 306 cycles   At most 130 cycles
           0 before the last addition                                  after its tail            after the tail
29         Bit 2 of the age step of tile 2 held at   ``lone_waiter``   Tile 2 shown 78 cycles    At least 130 cycles
           1 in column 3                                               after its tail            after the tail
91         Condition of the reset write of tile 3's  ``wake_by_port``  No branch of tile 3 in    10 cycles after
           refusal record index inverted in column                     360 cycles                each return
           2
96         Seen marks of column 7 never restarted    ``lone_waiter``   Tile 2 shown 34 cycles    At least 130 cycles
                                                                       after its tail            after the tail
105        Bit 0 of tile 7's pass count read         ``vc_pass``       1 VC 0 branch ahead of    3 for every tile
           inverted in its grant stage                                 the escape branch
=========  ========================================  ================  ========================  ======================

The cases check what the top microarchitecture gives for each column,
sections 2.2, 3.3 and 3.6. In ``four_waiters`` tile 0 holds the column with
a run of three-flit branches, and tiles 1 to 4 each send a one-flit packet
40 cycles after the run is queued. Four waiters turn the column tight at an
age of 4 steps, so each packet must be shown within 210 cycles of its tail,
the wait limit and the 10 cycles from tail to column. Mutant 1 counts four
waiters among tiles 0 to 6 as none, so the column never turns tight and the
waiters follow the end of the run. In ``lone_waiter`` the only waiter is
tile 2. Its first refusal comes 5 cycles after its tail at the earliest, its
age reaches 8 steps no earlier than 7 steps after that, and its header
follows the decision by 5 cycles, so it cannot be shown before 122 cycles
after its tail. Mutant 29 takes tile 2's age at column 3 from 0 to 5 and
from 7 to 12, which makes the column tight after 4 steps. Before each run
tile 1 is refused for credit on port 0, VC 3 with the returns withheld. It
has no other VC for the column, so once its offers stop it is no waiter
there, and mutant 96, which keeps every tile that has offered at column 7 as
seen, lets it count as a waiter and turn the column tight early. The holder
runs on VCs 0 to 2, with first packets to 8, 5 and 2 ports, so that the VCs
refill their slots in turn. On two VCs, as in ``holder_run``, both refill
together after every 16 branches, and the waiter was granted in that gap by
rule 3.

In ``wake_by_port`` tile t uses 6 of the 8 credits of port t, VC 1 of the
column with the returns withheld, so its third three-flit packet is refused
for credit and deferred. One return is then given back to each port in turn,
20 cycles apart, and each tile's packet must be shown within 30 cycles of
the return to its own port. The drawn mutant 91 inverts the condition of the
reset write, not the value, so outside reset tile 3's index is cleared in
every cycle without a refusal. The record then waits for port 0, VC 0, and
the tile's own return never wakes it. The index is read only while the
record is valid, so a changed reset value alone would change no output, but
this mutant changes the index while the record stands. ``return_at_refusal``
uses port 0, VC 0, whose index is 0, which is why the mutant passed it. In
``vc_pass`` each tile sends a three-flit broadcast to its own column on VC 0
and, 8 cycles later, a three-flit escape packet to the column four away,
four tiles at a time so that no column is shared. The tile's offers come one
every three cycles and are all granted, and the escape VC has the turn once
its request is queued, so the preference for the last grant's column passes
over it three times. At least three VC 0 branches shown 10 cycles or more
after the escape packet's tail must come before the escape branch. With
mutant 105 tile 7 passes over it once.

Mutant 3 keeps entry 0 of tile 5's grant order (``send`` in the branch
queue) through the core reset, the survivor of section 2.8 at line 207,
which is line 209 now. The argument given there was also proved. A miter of
the branch queue and a copy without that entry's reset, both from free
power-up states, with the core reset in the first cycle and free after it,
and with the eight entry registers cut to free values shared by both copies,
has every output equal in every later cycle (SBY, abc pdr, proved in 842 s).
The same miter with the reset of the ring's count removed fails in its first
step.

The four cases add 9,120 cycles to ``protocol``, 32,189 against 23,069,
which at the speed of the sign-off bench check's own build is about 1.9 s on
the 68 s that the twelve runs took there. With them the mutant check on the
RTL of commit caf2d66 caught 29 of 30 mutants and 19 of 20 control mutants
(``signoff run --only mutants``, run S30, 929 s). That commit added
``mcr_column_output``, so the draw changed. Survivors 1 and 91 were drawn
again and were caught by ``protocol``, mutant 3 survives, and the other
numbers now name other mutants, which ``contention`` caught. The new control
survivor 93 of that draw removes the reset term from the clock gate of
column 0's output register, so its sidebands and tag keep their values
through a core reset until the first flit loads them. At the pins this shows
only on ``col_head``, ``col_tail``, ``col_poison``, ``col_port`` and
``col_vc`` while ``col_valid`` is low, which the interface specification
leaves free, and the four-state reset check (section 3.2) also passes a copy
of the RTL with that mutant. It has no test.

Commit 814d3e7 moved the output register and tags into the tiles, so the
draw changed again. The mutant check of CI on commit 4ade046 caught 29 of
30 mutants and 20 of 20 control mutants (1,016 s at 6 processes). The
tile's four-state check now holds the register's sidebands and tag known
after reset, and fails a copy of the RTL whose output register's gate stays
shut in reset (section 3.2). Survivor 4 holds tile 5's core reset at 1 in
the reset of the branch queue's send order (``mcr_branch_queue``, line 209),
so that order keeps its value through a core reset. It has no test.
The earlier figures below are of commit 0e4e6ed (run S24).

On commit 0e4e6ed the runs took 70 s in all on a loaded machine, against 50 s for commit
a433c72 and 35 s for the twelve runs of release 1.0. The check notes that
more than 40 s slows the gate-level and mutant checks. The mutant check
(run S22, on commit 0e4e6ed with the bench before commit 18564f4) caught
29 of 30 mutants and 17 of 20 control mutants. Run S26 (commit f12c079,
with the trickle case on every column) gave the same, and CI on that
commit too. Survivor 109 (the reservation term stuck at 0 in column 4's
slice) still survives: copies of the RTL with the reservation off in every
slice, or in column 4's alone, fail the trickle check (the three-flit
packet left after 138 of 140 one-flit packets), so the drawn mutant most
likely removes the term for fewer than all eight offers, where one tile
alone still takes the returns and the packet leaves before half of the
others. A check that no other tile finishes its one-flit packets first
would reach it; it was not written. Survivors 4 (a reset term of the
tile's branch queue), 91 (the reset value of a refusal record's index,
read only while the record is valid) and 95 (the seen step of the slice,
whose role the held tiles of section 3.3 now mostly take) have no test
either. The coverage check passes (run S22).

These twelve seeds do not show the wait bound. On commit 2e1083b, over
seeds 1 to 24 of the same six runs (run W2), 14 of the 144 runs fail: 2
``starved`` runs and 10 ``reset_core`` runs wait longer than 200 cycles,
the longest 231 and 276, and two ``offsets`` runs have a draw whose
slowest tile gives 418 and 821. Over seeds 1 to 24 of
``starved``, ``reset_core``, ``offsets``, ``protocol``, ``contention`` and
``mixed`` (``make bench-sweep``, run W1, commit 0e4e6ed), 32 of the 144 runs fail: 11
``starved`` runs and 18 ``reset_core`` runs wait longer than 200 cycles,
the longest 602 and 287, and three ``offsets`` runs have a draw whose
slowest tile gives 207 to 277. The same sweep of commit a433c72's RTL (run
W0) failed 48. On commit a433c72 the sign-off seeds gave 269 cycles in
``starved``, from a tile with no credit at column 2 that stayed the oldest
waiter for about 80 cycles while the column granted nothing, and 260 in
``reset_core``, from a tile whose four VCs load one column and whose turns
went to whichever VC it offered at the moment. Commit 0e4e6ed changes both
(the held tiles of section 3.3 and the passed VCs of section 2.2). On the
RTL of commit d3cb01e the same runs gave 238 and 3,998 cycles, from two
faults that commit a433c72 mended: the grant stage's column preference let
the RR pointer move past the VC that it had passed over, and a tile with a
VC deferred at a slice was no waiter there while another VC of it waited.

Every check added after release 1.0 was seen to fail once on a bad input. On
the release 1.0 RTL, ``offsets`` failed with tile 7 one cycle late at 532
flits per 1,000 cycles, ``starved`` with tile 0's VC 1 at 876 per mille of
its rate alone, and ``reset_core`` with a wait of 263 cycles. The other
checks were seen to fail in a scratch copy of the bench with one fault at a
time: the bench's credit count 4 below the block's, the request records
shifted, the tails not recorded, the rate limits raised to 1,000 per mille
for tile 7 late and for the draws and to 1,010 for the starved VCs, the
starved VC's grant measured 300 cycles early, its credit never given back,
the planned header cycle and the given-back return of ``return_at_refusal``
moved, the escape port withheld or the minimal port's trickle lifted in
``escape_beside_refused_minimal``, the trickle of ``credit_trickle`` slowed
to one return in 400 cycles, the lone packets' latency expected one cycle
early or left unchecked, the refusal case's credit not withheld, the waiting
count case's credit not withheld or its first packets left unchecked, and
``route_change`` with one packet per tile.

For release 1.0, every run also passed seeds 21 to 23, with
``+verilator+seed`` equal to ``+seed`` for the runs from a random power-up
state, and ``start_state`` passed from 100 power-up states (``+seed`` and
``+verilator+seed`` 1 to 100). These were not repeated after release 1.0.

The experiments in the rest of this section were made with the bench before
its streams were split. On the RTL before the scheduled
column writes, ``virus``, ``latency``, ``contention``, ``backpressure``,
``mixed`` and ``protocol`` were run, and each failed on a branch that
reached its column less than 10 cycles after its tail. With that check taken out of a
copy of the testbench, ``latency`` failed on a two-flit packet that left
after 10 cycles against 11, ``contention`` and ``mixed`` on ``col_valid``
low inside a packet, and ``column_room`` found two packets granted while
the column was held, against three.

2.8 Mutants
-----------

The sign-off mutant check was run with the default draw on the current RTL.
It caught 28 of 30 mutants over all modules, against 26 needed, and 20 of
20 in control logic, against 14 needed. Two more control mutants were proved
to change no output. The two survivors are the ones listed at the end of
this section. Mutant 6 was caught by the held done mark case of
``backpressure`` and mutant 109 by ``start_state``, as the table below
gives.

=====  ========================  ================  ==================================
Draw   Mutant                    Run               Failure
=====  ========================  ================  ==================================
6      mcr_buffer_control.v:79,  ``backpressure``  "tile 1 VC 0 holds 2 link credits
       retire_mark[0] of tile 1                    when idle, expected 3", after the
       stuck at 1 in                               held done mark case had begun
       ``~retire_mark``
109    mcr_split_engine.v:180,   ``start_state``   "first branch of a 1-flit packet
       waiting count of tile 2,                    of tile 2 left after 11 cycles,
       VC 3, kept through the                      the idle block takes 10"
       core reset
=====  ========================  ================  ==================================

Both checks were also seen to fail on scratch copies of the RTL with their
mutants applied by hand, and to pass without them. In a copy in which the
done mark of any one slot of any one tile could be dropped, ``backpressure``
failed for all 96 slots of the block, 81 of them in the held done mark case
and 15 already in the random rounds before it. A copy with the observation
of the buffer control's marks showed that the case holds a mark on every
slot of every VC of every tile at least three times, and a mark done in the
same cycle as an older slot three times on every VC of every tile, where the
random rounds held marks on 15 slots and in the same cycle once. In the tile
bench the case at the end of ``short`` holds a mark on each of the tile's 12
slots at least three times, and in the same cycle three times on each VC.
With the done mark of any one slot dropped, ``short`` failed for all 12, 8
of them in the case and 4 in the traffic before it.

The start-state check depends on the power-up state, so its seeds were
chosen. Among seeds 1 to 400, with ``+seed`` and ``+verilator+seed`` equal,
109 put tile 2's first packet on VC 3. In a copy of the RTL in which the
waiting count of tile 2, VC 3 was kept through the reset, ``start_state``
failed from 9 of them, exactly those whose power-up state left the count at
3, and in the mutant check's own netlist with mutant 109 from 10 of them.
Seed 330 is the only one that fails in both, and 706 and 883 do so among the
seeds up to 1,000. The run uses seed 330. At that power-up state the check
finds a count kept through the reset on 3 of the 32 VCs of the block, tile 1
VC 2, tile 2 VC 3 and tile 4 VC 1, so a draw that put the mutant on another
VC would most likely survive. The mutant check starts every run from all
ones, whose first cycles before the reset takes hold empty the count, but
it passes a run's own ``+verilator+rand+reset+2`` and ``+verilator+seed``
after its own, where they take effect, so the run starts from the chosen
state there too.

The mutant check was not run again after release 1.0. Its ``start_state`` run
now also holds headers waiting and requests ungranted on every VC of every
tile at four core resets. In a copy of the RTL in which the waiting count of
VC 3 of every tile was kept through the core reset, the run failed from seed
330's power-up state at its first packets, as before, and passed from the
all-zero power-up state. In operation the count reaches 2 at most, and the
empty loads after the reset take it off before the first header arrives, as
the analysis at the end of this section gives, so the new case does not
catch mutant 109 from other power-up states.

The survivors are listed in the table below, and the reasons follow it.

======================  ==========================================  ===============================
Place                   Mutant                                      Verdict
======================  ==========================================  ===============================
mcr_branch_queue.v:207  Entry 0 of tile 5's grant order kept        Equivalent
                        through the core reset
mcr_grant_stage.v:81    Queue-full request error of tile 5, VC 3,   Equivalent at the block pins
                        lost
======================  ==========================================  ===============================

The grant order of a branch queue is a ring of eight entries with a count
and two pointers, which the reset clears. An entry is read only while the
count is above zero and only at the read pointer, and every entry between
the pointers has been written since the reset. An entry that keeps its old
value through a reset is therefore never read, whatever the inputs. In the
runs with the mutant applied, entry 0 still held an old value of 2, 3 or 7
at the end of every reset.

A grant stage takes its requests from its own tile alone. Its count of a
VC's waiting requests falls at the same edge as the tile's own count of
ungranted requests, one cycle after the grant is on the tile's pins, and a
request that the freed place allows reaches the pins two cycles after that
edge. A tile that keeps to four
ungranted requests of a VC, as the interface specification requires in
section 4.4, therefore never meets a full queue, and the error can only be
raised by a tile that breaks that rule. No stimulus at the block pins can
provoke it.

A VC's three buffer slots also hold the packet that is being split, so in
operation at most two headers of a VC wait behind it. A count of two or less
that is kept through a reset is taken off by empty loads in the first two
cycles after the reset ends. The first link credit comes in the second
cycle, and a header sent with it reaches the split engine in the third, when
the count is already 0. Only a power-up state that leaves the count at 3
when the start-up reset ends delays the first header of that VC, by one
cycle, and only when it is sent with the first credit, which is what
``start_state`` checks.

2.9 Measured throughput
-----------------------

The arbitration after release 1.0 answers rows S9 and S10 of the design review,
and the runs ``offsets`` and ``starved`` hold its rates to limits. Their
figures with both arbitrations are given in the table below, in flits per 1,000
cycles of the slowest tile unless stated. The release 1.0 figures come from
the same runs, where a run stops at its first failed check, and from the
``virus`` seeds measured for that release.

=====================================  ===========  ========================
Case                                   Release 1.0  Release 1.1
=====================================  ===========  ========================
Tiles in step (``virus``)              990          990
Tile 7 one cycle late (``offsets``)    532          972
Random offsets (``offsets``, 16        Not run      939 to 960, mean 953
draws), slowest tile
Random offsets (``virus`` with         377 to 475,  Not run
``+start_offsets``, seeds 1 to 8),     mean 424
slowest tile
VCs beside a starved VC 0 or 2, share  876 for the  979 at the lowest
of their own rate alone (``starved``)  first VC
                                       checked
Starved VC granted after its first     Not reached  13 cycles at the longest
credit came back (``starved``)
=====================================  ===========  ========================

The offsets are measured from 400 cycles after the last tile has started,
one rotation of the columns. On the first version of this arbitration, the
same 16 draws gave a lowest slowest tile of 893 and 899 with 0 and 200
cycles, and with 400, 800 and 1,600 cycles every draw gave the same figure
within 3 per mille, so a longer settling time would only lengthen the run.
The starved VC case keeps the 300 cycles of the earlier ``vc_starved`` run
before its window.

The three-flit packet of ``credit_trickle`` waited 79 cycles from the head
of its queue with the credit of its port coming back one in four cycles, and
65 cycles with ``col_ready`` of its column high one cycle in four, while the
one-flit packets of seven tiles went on. Under release 1.0 it waited 505 and
518 cycles with the same stimulus, until that traffic ended.

2.10 Request waits
------------------

A request is one branch, with its tile, VC, column, port and length. The
bench keeps the requests of each tile and VC in split order, which is their
grant order, and settles the wait of each once its header and the header of
the request ahead of it have been shown on their column buses. The wait is
bounded from above with the pin events in the table below.

======================  ======================================================
Event                   Bound taken from the pins
======================  ======================================================
Decision, latest        s - 5, for a header first shown on its column bus in
                        cycle s (top microarchitecture, section 1).
Decision, earliest      The header's arrival at the column input, less 4. The
                        arrival is s - 1 when the column output register took
                        no flit in cycle s - 1, and one cycle after the
                        arrival of the flit ahead otherwise. The decision also
                        comes no earlier than the first showing of the flit
                        that is 9 - L places ahead, because the flits ahead of
                        a granted packet that had not entered the column
                        output register fitted in the buffer beside it.
In the queue            4 cycles after the packet's tail was on the link pins,
                        plus the branch's place in its packet's split order,
                        since a tile splits one branch a cycle at most.
At the head             The cycle after the earliest decision of the request
                        ahead of it.
Credit                  8, plus the returns on the pins up to the cycle
                        before, less the lengths of the headers of that port
                        and VC shown up to 4 cycles after. A grant is counted
                        only once its header is shown, so this count is never
                        below the block's.
======================  ======================================================

The wait starts in the first cycle from the head in which the count covers
the length and ends at the latest decision. The cycles after the start in
which the count is below the length are taken off (section 2.4). Because the
count is never below the block's, no more cycles are taken off than the
request truly lacked credit. A header shown while the bench's count could
not cover it fails the run. The bench does not see the room in a column's
buffer and counts every cycle as having room, so a request whose column held
a flit with ``col_ready`` low between its start and its header is counted
apart and not held to the limit. A request of a tile and VC that a case
exempts, such as the three-flit packet of ``credit_trickle``, is counted
apart as well, with its wait from the head.

The estimate is therefore never below the true wait. It is above it by the
cycles that the header spent in the column buffer behind other flits where
the arrival is not known exactly, at most 8 - L cycles with ``col_ready``
high, by up to 2 cycles at the head, because the request ahead leaves the
queue 3 cycles after its decision, and by the cycles without room. It is
above it most where a tile splits other VCs' branches first or holds a
branch back while its VC has four requests ungranted, which the pins do not
show. That happens most when every tile starts at once on one or two
columns, as at the start of ``starved``.

2.11 Fault cases
----------------

``make bench-faults`` runs directed cases of the arbitration and the branch
queue. They run on the benches that sign-off builds, on a tile bench at each
``BRANCH_DEPTH`` of 5, 6 and 7, and on a block bench whose eight tiles are
at ``BRANCH_DEPTH`` 5. The sign-off bench may not override a parameter, so
each depth bench is built from a copy of the tile's top with the default
changed, in place of the original in the file list of the tile or of the
block. The target is not part of CI, because the sign-off configuration
holds twelve runs a level. Unless a case says otherwise, the block leaves a
core reset with its neighbours reset alongside, the route tables keep their
reset values, ``col_ready`` is high on every column, every column receiver
returns the credit of each flit in the cycle after it takes the flit, and
each link sender sends a flit in the cycle in which it sees the credit's
pulse on ``link_credit``. The wait limit is printed in these runs but not
judged, since the runs are built to starve a packet. A run passes when the
bench prints ``BENCH PASS`` and no ``BENCH FAIL``, prints every figure of its
case and meets every bound. A run that cannot start, times out after 600 s
or leaves out a figure fails.

The block cases and their pass figures are given in the table below.

==========================  ===================================================
Run                         Traffic and pass figure
==========================  ===================================================
``lockstep``                Three-flit broadcasts back to back on two VCs with
                            the reset route tables, every sender starting in
                            the same cycle, s cycles after it holds its
                            credits on both VCs (``+start_delay``, counted
                            from the cycle after the last credit's pulse).
                            Each tile's flits are counted by the cycle in
                            which the column takes them, for 10,000 cycles
                            from the start. In every window of 3,000 cycles
                            whose first cycle is 4,000 to 7,000 cycles after
                            the start, every tile sends at least 2,968 flits
                            (``lockstep_window_flits``).
Common starts               The same from every start s of 0 to 23, with
                            senders that finish a packet before they turn to
                            the other VC and with senders that alternate their
                            VCs flit by flit (``+interleave``), on VCs 2 and 3
                            (``lockstep_common``), 3 and 0
                            (``lockstep_vcs30``) and 0 and 1
                            (``lockstep_vcs01``), chosen with ``+vc_first``
                            and ``+vc_second``. That gives 144 runs.
``lockstep_late``           The same traffic on VCs 3 and 0 with tile 7 a
                            cycle late. The slowest tile sends at least 900
                            flits per 1,000 cycles from 6,000 to 9,000 cycles
                            after the last tile's start, with one branch
                            allowed at the window's ends.
``lockstep_offsets``        The same with start offsets of 0 to 383 cycles and
                            a pair of VCs drawn from the seed (seeds 1 to 16),
                            at least 900 in every draw.
``trickle_long``            Tile 2 sends three-flit and tile 5 one-flit
                            packets to port 10 on VC 1, whose credits return
                            one in 50 (or 30) cycles. In 20,000 cycles tile 2
                            delivers at least 40 packets, and none waits behind
                            more than 70 one-flit packets.
``slow_column``             Tile 2's three-flit packets and seven tiles'
                            one-flit packets on column 3, whose ``col_ready``
                            is high one cycle in 20. Tile 2 delivers at least
                            20 packets in 20,000 cycles, and every tile one in
                            each 2,000 cycles. ``slow_column_sparse``: column
                            5, one cycle in 50, three one-flit tiles, at least
                            8 packets.
``stopped_column``          Tiles 2 and 5 send three-flit packets to port 8
                            and tiles 6 and 7 one-flit packets to port 9, all
                            on VC 0 and back to back. Column 1 keeps the
                            credits of port 8, and its ``col_ready`` falls 600
                            cycles after the start. The six kept credits are
                            returned one a cycle from 100 cycles later, and
                            ``col_ready`` rises 300 cycles after it fell.
                            Tiles 2 and 5 each deliver a packet in the 3,000
                            cycles after the rise, and no packet is left after
                            the drain. ``stopped_column_draw`` draws both
                            pairs of tiles, returns 1 to 30 cycles apart from
                            a third of the stop, and a stop of 20 to 320
                            cycles (seeds 1 to 8).
``hot_spot``                Every tile sends packets of 1 to 3 flits, with
                            drawn lengths, back to back to one port on one
                            VC, port 28 on VC 0 for seed 1 and drawn for the
                            others (seeds 1 to 9, 99, 263 and 295). The
                            receiver returns each credit 1 cycle after its
                            flit for 800 cycles, then for 800 cycles each
                            after a delay of 2 to 3, 3 to 5, 4, 5 to 6, 6 to
                            8, 7, 8 to 9, 9 to 11, 10 and 11 to 12 cycles,
                            and after 12 to 14 cycles from then on. The queues
                            are cut to the packets begun at 16,000 cycles. No
                            packet may stay unsent while nothing moves for
                            6,000 cycles with every credit home.
``vc_withheld``             Broadcasts on VCs 0 and 1 with VC 0's credits never
                            returned, and the escape case beside it with VC
                            2's. VC 1 of every tile keeps at least 950 per
                            mille of its rate alone beside either
                            (``vc_withheld_minimal_ratio_permille`` and
                            ``vc_withheld_escape_ratio_permille``).
Block at depth 5            The block bench with its tiles at
                            ``BRANCH_DEPTH`` 5 runs ``vc_withheld`` (950 per
                            mille beside both), ``virus`` (the slowest tile
                            at least 990 flits per 1,000 cycles,
                            ``flit_permille``), ``lockstep`` from start 1
                            (2,968 flits) and ``lockstep_late`` (900).
==========================  ===================================================

Seeds 99, 263 and 295 of ``hot_spot`` are kept because they are the only
seeds of 1 to 400 that stopped on the RTL of commit 2b15dbf.

The tile cases are given in the table below. Each runs on the tile bench at
``BRANCH_DEPTH`` 8 and on the depth benches at 5, 6 and 7, so each case is
four runs. The grant side gives each request the block's timing, a grant 3
cycles after the request is on ``credit_request_*``, oldest request first,
and holds the grants of the VC that the case starves.

============================  =================================================
Run                           Traffic and pass figure
============================  =================================================
``vc_withheld``               Three-flit broadcasts on every VC from a sender
                              that interleaves its VCs, with no grant for the
                              held VC. Each VC beside a held one (1 by 0, 2 by
                              0, 3 by 2, 1 by 2) keeps at least 950 per mille of
                              its flits alone over 2,000 cycles.
``vc_withheld_after_grant``   The same with the held VC granted its first
                              branch, or its first three, and no grant after
                              that, in the middle of its broadcast (1 by 0, 3
                              by 2, 2 by 0), at least 950 per mille.
``vc_never_granted``          Three-flit broadcasts back to back on VCs 0 and 1
                              from a sender that finishes a packet before it
                              turns to the other VC. VC 0 is never granted. VC
                              1's flits over 3,000 cycles from 1,500 cycles
                              after the packets are queued keep at least 950
                              per mille of its flits alone in the same window.
``vc_grants_stop``            The same with VC 0 granted like VC 1 for 1,000 to
                              1,400 cycles after the packets are queued (drawn
                              from the seed) and never after. VC 1 is counted
                              over 3,000 cycles from 500 cycles after VC 0's
                              last grant, against VC 1 alone in the window of
                              ``vc_never_granted``, at least 950 per mille.
============================  =================================================

The tile's ``vc_withheld`` cases do not cover the whole-packet cases. Their
sender interleaves the flits of its VCs, the held VC has four packets, and
``vc_withheld_after_grant`` stops the grants after a count of branches, not
at a cycle.

Run K11 is ``make bench-faults FAULT_JOBS=3`` on commit 2a10d1e, from an
empty build folder, on a machine shared with layout runs. 111 of the 207
runs pass, and the 96 that fail are the common starts listed in
``signoff/pending``. The figures are given in the table below, the common
starts as the fewest flits of the slowest tile in a window of 3,000 cycles.
On the RTL before the branch queue's entries were given back at depth 5
(run K10, commit 220fb46), the block at depth 5 gave 291 per mille beside
a withheld VC 0 and the three whole-packet tile cases at depth 5 gave 512
per mille, and every other figure was the same.

==================================  ===============================================  ==============
Run                                 Figures of run K11                               Result
==================================  ===============================================  ==============
Common starts on VCs 2 and 3,       2,968 flits from starts 1, 3, 7, 10 to 15, 17,   12 of 24 fail
senders that finish a packet        19 and 23, 2,944 from 0, 2, 4, 6, 8, 16, 18,
                                    20 and 22, 2,920 from 5, 9 and 21
Common starts on VCs 2 and 3,       2,968 flits from starts 4, 9, 15 and 20, 2,920   20 of 24 fail
alternating senders                 from 7, 12 and 23, 2,944 from the others
Common starts on VCs 3 and 0, and   The same figures start by start as on VCs 2      24 of 48 and
on VCs 0 and 1, both kinds          and 3                                            40 of 48 fail
``lockstep_late``                   2,920 flits (974 per mille)                      Pass
``lockstep_offsets``, 16 draws      955 to 990 per mille                             Pass
``trickle_long``, 1 in 50 and       80 and 96 packets, at most 6 and 8 behind        Pass
1 in 30
``slow_column`` and                 63 and 49 packets of tile 2, every tile at       Pass
``slow_column_sparse``              least 6 in each 2,000 cycles
``stopped_column`` and 8 draws      249 to 298 packets of each three-flit tile       Pass
                                    after the rise, none left
``hot_spot``, 12 draws              3,361 to 3,470 packets delivered, none left      Pass
``vc_withheld``, block              999 beside VC 0, 998 beside VC 2                 Pass
Block at depth 5, ``vc_withheld``   998 beside VC 0, 974 beside VC 2                 Pass
Block at depth 5, ``virus``         990                                              Pass
Block at depth 5, ``lockstep``      2,968 flits (990 per mille)                      Pass
from start 1
Block at depth 5,                   2,968 flits (990 per mille)                      Pass
``lockstep_late``
Tile cases at depths 8, 7, 6 and 5  1000 per mille in every case, VC 1 2,895         Pass
                                    flits beside VC 0 and alone
==================================  ===============================================  ==============

3 Project checks
================

Short checks of the project cover what the sign-off command does not
measure: equivalence of the placed tile, the four-state reset check, scan
shift, the Vt mix, clock gating, flat timing with the skew within each tile
and across the block, the drop at each tile placement, and the top's share
of M6 over the tiles. Each has a make target, and a second target whose
name ends in ``-fault`` that builds a bad input at run time under
build/checks/ and passes only when the check fails on it. The equivalence
proof and the reset checks run in CI, and every check but the equivalence
proof runs with the sign-off (``SIGNOFF_OWN_CHECKS`` of ``make signoff``).
The commands of the simulator and the equivalence checker are kept in
tools/ (see its README). The skew that flat timing measures is specified in
the specification, section 8, the drop at each placement in section 7.4 and
the M6 share in section 6.2.

3.1 Equivalence
---------------

``tile-equivalence`` proves the last netlist of the CI flow, the placed tile
after scan stitching, equal to the RTL in the functional mode. The netlist
is written from the placed database without its taps and without the scan
outputs, which are also taken off the reference. ``scan_en`` is held at 0
and both clocks are listed. Pulses on clocks and resets are not judged,
because the two clocks are asynchronous. An x that the RTL leaves in a
case default may take any value in the netlist. Only a proof passes, so a
difference or an undecided run within the 900 s budget fails.

3.2 Four-state reset
--------------------

``tile-xcheck`` and ``block-xcheck`` simulate the benches in tb/xcheck/ on
the RTL in four states. Both resets are held for 100 cycles of ``clk``,
every input is idle, and for 200 cycles after reset no control output
(``link_credit``, the valid, head, tail and poison flags of branches and
columns, ``credit_request_valid``, ``ring_out_valid``) may be unknown. At
the tile the control outputs also include ``fifo_out[130:128]`` and
``fifo_tag_out``. The tile's four-state bench holds ``fifo_load`` at 0, so
these keep the values that the reset gave them, and the data bits of
``fifo_out``, which have no reset value, are not judged. A run fails on
``XCHECK FAIL``, on a missing ``XCHECK PASS`` or on a non-zero exit.

The tile check was seen to fail on copies of ``mcr_column_output`` with the
faults given in the table below.

=================================================  ==========================
Fault                                              Result
=================================================  ==========================
Bits 130:128 unknown in reset                      ``XCHECK FAIL``, unknown
                                                   in all 200 cycles
Reset of the tags removed                          ``XCHECK FAIL``
Clock gate of the output register not opened in    ``XCHECK FAIL``
reset
=================================================  ==========================

A copy with only the reset of bits 130:128 removed passes, and this is not
a fault of the check. The core reset is still unknown at the first edge, so
the register takes the known ``fifo_in`` of 0 there and the bits are known
from then on. The tile testbench fails a copy in which bits 130:128 are not
cleared in reset (section 1.7).

3.3 Scan shift
--------------

``tile-scan-shift`` simulates the stitched tile netlist, by default the
final one, with cell models written from the slow Liberty files at run
time and the clock gate model in tb/common/. The bench in tb/scan/ holds
``scan_en`` at 1 and runs each clock at 100 MHz in turn. It shifts the
chains on ``clk`` while ``ring_clk`` is held low, and then the chain on
``ring_clk`` while ``clk`` is held low, so a chain stitched to the wrong
clock does not move and fails. With both clocks running, as the bench ran
them before, such a chain still shifted right, because both clocks run at
100 MHz. Each chain takes a random pattern on its ``scan_in`` for twice its
length. From the edge that equals the length on, every bit at ``scan_out``
must be the bit shifted in that many edges before, inverted when the length
is odd (every SDFH flop drives its successor from QN). A wrong, unknown or
early bit fails the chain. The lengths come from the stitcher's chain
report, after a script has checked that every scan flop of the netlist is
on exactly one chain, that chains 0 to 11 are on ``clk`` and chain 12 on
``ring_clk``, and that none holds more than 600 flops.

``block-scan-shift`` shifts the block through its own ports, with the top
netlist and the tile netlist together. A script traces every block scan bit
through both netlists and writes the chain table. Bits 13t to 13t + 12 must
be chains 0 to 12 of tile t, bits 104 to 127 the top's own chains, and each
tile chain must be on one bit alone. The bench then checks the clock of each
bit in the table against its number, ``ring_clk`` for bits 13t + 12 and 127
and ``clk`` for the others, and shifts the chains on ``clk`` and then those
on ``ring_clk`` as the tile bench does. Its bad input cuts top chain 110 and
tile chain 4, and exactly bits 110 and 13t + 4 must fail.

Both benches have been run on small stand-in netlists only, not yet on the
netlists of the layouts. The results are given in the table below.

=================================================  ==========================
Stand-in netlist                                   Result
=================================================  ==========================
Tile with 13 chains                                ``SCAN PASS``, 13 chains
Tile with the old table of 12 chains               ``SCAN FAIL``
Tile with the ring chain at 11                     ``SCAN FAIL`` on chains 11
                                                   and 12
Block with the old numbering of the tile chains    ``SCAN FAIL`` on 16 chains
=================================================  ==========================

3.4 Vt mix
----------

``tile-vt-mix`` counts the standard cells of the tile's final DEF by
flavour. SLVT cells must be at most 35% of them, and every flop and every
cell of the clock trees must be LVT. Taps, fillers and decaps are not
counted. The clock tree cells are found by tracing from the clock ports
through buffers, inverters and clock gates, and a flop whose clock pin the
trace does not reach fails the check. Given the block's DEF as well, the
script also checks the block as a whole, counting each tile instance with
the tile's cells.

3.5 Clock gating
----------------

``tile-clock-gating`` and ``block-clock-gating`` read the final netlist of
their level and trace the clock pin of every flop back through buffers and
inverters to the nearest clock gate or to a clock port. The netlists are
flat, and every flop and gate keeps the path of its RTL instance in its name
(``u_branch_queue.g_entry[3].data_q[17]$_SDFF_PP0_``), so the units are read
from the names. A gate must be the cell inside ``mcr_clock_gate``, take its
test enable from ``scan_en`` and drive at least one flop. The flops are then
held to the tables of gated and ungated groups in the tile
microarchitecture, section 8, and the top microarchitecture, section 4.

The check fails when a flop of a gated group is not behind a gate, when a
group has another number of gates than its table gives, when a gate is in
no gated group, when an ungated flop is in no ungated group, and when a
group matches no flop. Every flop must be a scan flop unless a table of
non-scan groups names it, and no document has one. A netlist statement that
is not parsed, a flop whose clock reaches neither a gate nor a port, and a
document without the two tables also fail it. The block check traces the
clock pins of the eight tile instances as well and counts each instance
with the tile's flops. Both checks run with the sign-off
(``SIGNOFF_OWN_CHECKS``).

The shares of the tile layout of run T5 and of the block layout of run P19
with ECO E5 are given in the table below. Every flop at both levels is a
scan flop.

===============================  ======  =====  ======  ======
Unit                             Flops   Gates  Gated   Share
===============================  ======  =====  ======  ======
``u_link_input``                 137     0      0       0%
``u_flit_buffer``                2,412   12     2,412   100%
``u_buffer_control``             40      0      0       0%
``u_route_table``                768     128    768     100%
``u_split_engine``               461     5      329     71.4%
``u_request_register``           40      4      36      90.0%
``u_header_rewrite``             124     1      123     99.2%
``u_branch_queue``               1,241   8      1,088   87.7%
``u_output_stage``               140     1      128     91.4%
``u_register_file``              67      0      0       0%
``u_ring_node``                  155     0      0       0%
``u_column_store``               1,048   8      1,048   100%
Registered resets                2       0      0       0%
Tile in all                      6,635   167    5,932   89.4%
Reset distribution               78      0      0       0%
``u_ring_agent``                 234     7      132     56.4%
Column slices (8)                3,688   80     2,432   65.9%
Grant stages (8)                 1,568   128    1,024   65.3%
Route queues (8)                 1,384   8      1,048   75.7%
Top in all                       6,952   223    4,636   66.7%
Block, top and 8 tiles           60,032  1,559  52,092  86.8%
===============================  ======  =====  ======  ======

The tile's units include their synchronisers. The reset distribution is
``u_core_reset`` and ``u_ring_reset``. The tiles' clock pins are driven from
the clock ports without a gate.

3.6 Results
-----------

The results of the release run R1 (``make signoff`` from a clean checkout
of commit a5086aa, tile layout T5 and block layout P19 with ECO E5) and of
each bad input are given in the table below. Times are wall clock.

=================  ==========================================  ==========================================  ======
Check              Release run R1                              Bad input and result                        Time
=================  ==========================================  ==========================================  ======
Equivalence        Equivalent (CI)                             First XOR2x2 made an XNOR2x2: not           26 s
                                                               equivalent, first at ``link_credit[0]``
Tile reset         No unknown control output                   Reset of the owed credit counters removed:  1 s
                                                               ``link_credit`` unknown in all 200 cycles
Block reset        No unknown control output                   The same fault in the block's copy          1 s
Scan shift         Tile 13 chains, 6,815 flops in the          Chain 4 of the tile cut: wrong bits on      2 s,
                   RTL. Block 128 chains, not shifted          chain 4, the others right                   11 s
                   on a netlist of this RTL yet
Vt mix             SLVT tile 23.6%, top 21.6%,                 Every second cell SLVT: over 35%, with      5 s,
                   block 23.1%, flops and clock                flops and clock cells not LVT               14 s
                   cells LVT
Clock gating       Tile 89.4% of 6,635 flops                   Gate of branch queue entry 7 bypassed by a  1 s,
                   gated, top 66.7% of 6,952,                  buffer: 136 of the group's 1,088 flops      2 s
                   block 86.8% of 60,032, all                  ungated, 7 gates of 8. Slice offer
                   scan flops                                  registers added as a gated group to the
                                                               top's table: 576 of 576 ungated
Flat timing        Setup +3.4 ps, hold +7.0 ps,                Skew limits of 5 ps: fails                  37 s
                   shift setup +177.9 ps; skew
                   48.6 ps across the block and
                   27.9 ps in each tile (SS)
Drop at each       1.30% to 1.57% at the                       Limit of 0.1%: all 18 placements and rails  6 s
placement          placements and 1.41% and                    over
                   1.72% at the top, at 1.25
                   times the virus power
M6 share           Fails: 82.1% of the tile's                  An abstract obstructing all of M6: 0%       2 s
                   M6 tracks left to the top                   left, fails
                   against 30% to 34% (listed
                   open)
=================  ==========================================  ==========================================  ======

The scan shift row gives the chains of the current RTL, not those of run
R1. In R1 the tile had 12 chains, 11 of 589 flops on ``clk`` and one of 156
on ``ring_clk``, and its 6,635 flops and the block's 60,032 all shifted
right. Its bad input and times are those of R1. The scan benches with 13
tile chains have been run on stand-in netlists only (section 3.3), until
the layouts' netlists are shifted. The chains of the current tile are given
in the specification, section 9.1.

3.7 Not covered
---------------

The proof covers the functional mode only, and says nothing of glitches or
crossings. The reset check sees only idle inputs, so an unreset register
that only traffic would expose passes. The scan shift run has no delays
and checks shift alone, not capture. Its chain lengths rest on the
stitcher's report, against which the netlist's own connections are tested.
The benches with 13 tile chains have not yet shifted the layouts' netlists.
The clock gating check reads the netlist's structure and names only. It
does not judge whether a gate's enable is right or whether a table's reason
holds, and a flop that the layout tools renamed or cloned would show as an
ungated group of its own.
