..
   ===========================================================================
   protocol_model.rst  Protocol models of the Brezice-MCR credit flow
   ===========================================================================

===============================
Brezice-MCR protocol models
===============================

The credit flow control of Brezice-MCR is checked by two Murphi models in
model/protocol/, verified by rumur. It covers the link credits, the requests
with their tags and queues, the offers with their followers, the grants that
reserve output credit and column buffer room, the credit returns, and the two
writer segments of each column buffer. The message model checks the protocol
under every order of its messages. The cycle model checks the grant stage and
column slice rules of the top microarchitecture cycle by cycle. ``make model``
runs both outside CI and fails when either reports an error.

1 Models
========

1.1 Message model
-----------------

``credit_messages.m`` holds two tiles, two columns of one port each, and one
minimal and one escape VC. Each tile has a link sender, the buffer slots of
each VC, the split of a packet into one branch per column, a branch queue
with one entry kept for the escape VC, and the branches granted to it in
grant order. Each grant stage has a request queue per VC, the count of
offers in flight, and the results of its offers in a channel of their own.
Each slice has its credit counts, ``used``, the places of its buffer with
their state (free, reserved, written), the open segment and the refusal
flags. Each column receiver checks every flit it takes and returns its
credits.

Every rule is one message taken by its receiver, and the rules fire in any
order. A message whose only effect is a delay at its receiver is taken in
the step that sends it: a link flit arrives as it is sent, a link credit
reaches the sender as its slot is freed, a request is pushed as it is
raised, and a credit return reaches the count as the receiver sends it. A
message that its receiver does not expect stops the run with an error, for
example a grant for a VC with no ungranted request or a flit for a place
that its tile has not reserved.

The packets of each run are fixed by a scenario, and every order of the
events in it is explored. The scenarios are given in the table below, with
lengths in flits and columns in parentheses.

========  =========================  =========================  ===============
Scenario  Tile 0                     Tile 1                     Purpose
========  =========================  =========================  ===============
0         Minimal 2 (0), 2 (0).      Minimal 2 (0). Escape 2    Contention for
          Escape 2 (0), 1 (0)        (0)                        credit, room
                                                                and segments
1         Minimal 2 (0, 1). Escape   Minimal 2 (0, 1). Escape   Broadcasts past
          1 (0, 1)                   1 (0)                      a column's
                                                                credit
2         Minimal 1 (1), 2 (0, 1).   Escape 1 (0, 1)            Short packet
          Escape 2 (1), 2 (1)                                   ahead of a
                                                                broadcast
========  =========================  =========================  ===============

1.2 Cycle model
---------------

``switch_pipeline.m`` is one rule per cycle of ``clk``. It holds the
registers of the top's request, grant and column path for two tiles and two
columns of one port each: the request queues, the offers in flight with
``follows`` and ``more``, the follower spacing, the retry after a refusal,
the refusal flags, the credit counts with the registered return and its
same-cycle bypass, ``used``, the two segments with the hold, the round robin
over tiles and over VCs, the route queues and the steering, the buffer
places, and the column output register with its bypass. The tiles and the
column receivers are the rule's environment. Each cycle they choose which
VC a tile requests on (at most one a cycle, from a script of up to three
requests per VC), whether a tile's next payload flit is late, ``col_ready``
of each column, and which VC a receiver returns a credit for. Registers are
read at their value from the start of the cycle except where the
microarchitecture states a bypass.

The scripts of the cycle model are given in the table below.

========  ===============================  ===============================
Scenario  Tile 0                           Tile 1
========  ===============================  ===============================
0         Minimal 2 (0), 2 (0), 1 (1).     Minimal 2 (0)
          Escape 1 (1)
1         Minimal 2 (0). Escape 2 (0),     Escape 2 (0), 1 (1)
          1 (0)
2         Minimal 2 (1), 2 (1).            Escape 1 (1)
          Escape 2 (1)
========  ===============================  ===============================

1.3 Sizes
---------

The models run at the smallest sizes at which requests collide on credit,
room and segments. Their sizes against the block's are given in the table
below.

=======================  =====  =============  ===========
Item                     Block  Message model  Cycle model
=======================  =====  =============  ===========
Tiles                    8      2              2
Columns, ports each      8, 8   2, 1           2, 1
VCs (minimal, escape)    2, 2   1, 1           1, 1
Packet length            1-3    1-2            1-2
Link slots per VC        3      2              none
``CREDIT_INIT``          8      3              3
``COLUMN_DEPTH``         8      4              4
``BRANCH_DEPTH``         6      2              4
Requests per VC          4      2              3
Offers in flight per VC  3      3              3
Route queue entries      8      2              6
=======================  =====  =============  ===========

Each scenario runs twice: once with every receiver returning its credits,
and once with the minimal downstream starved, returning none after reset.

2 Properties
============

Every property is checked in every reachable state. A violation stops the
run with an error trace. The properties are given in the table below.

============================  ==========================================  ========
Property                      Check                                       Models
============================  ==========================================  ========
Link credits conserved        Sender credits plus occupied slots equal    Message
                              the slots of the VC, and no flit arrives
                              without a free slot
Output credits conserved      Count plus granted flits in the block plus  Both
                              the return in flight plus flits held by
                              the receiver equal ``CREDIT_INIT``
No receiver overflow          A receiver never holds more than            Both
                              ``CREDIT_INIT`` flits of a port and VC
No buffer overflow            A grant never reserves past                 Both
                              ``COLUMN_DEPTH``, ``used`` counts every
                              reserved and written place, and every
                              flit lands in a place its tile reserved
No flit lost or repeated      Every flit of a packet follows the one      Both
                              before it, every branch arrives once, and
                              in the cycle model every request has been
                              delivered once nothing is left in flight
Branch order within a VC      Branches of one tile and VC reach a         Both
                              column in split order
Packets contiguous            A column carries each packet from header    Both
                              to tail with no other flit between
Route and grant agree         The column, VC and length of the grant      Both
                              that a flit is steered by are those of its
                              own branch
Every grant served            A grant always names a VC with an           Both
                              ungranted request, and the tile sends it
No request queue overflow     The head leaves before a request raised     Both
                              after its grant arrives, and every tag
                              toggles
No deadlock                   Message model: every state with no rule     Both
                              left has delivered every flit, or, with
                              the minimal downstream starved, every
                              escape flit. Cycle model: with every
                              neighbour ready, some request is granted,
                              flit sent or flit taken within 12 cycles
                              while work is waiting
============================  ==========================================  ========

The message model is built so that every cycle of its state graph is a
self-loop: a refused offer that does not follow changes nothing, so it is
not a rule. A state with no rule is then a deadlock, and rumur's check for
stuck states finds it. Because every maximal path of the message model ends
in such a state, escape traffic leaves in every order of events, not only
in some. In the cycle model a livelock can repeat for ever, so it is caught
by the 12-cycle watchdog, which counts only cycles in which no tile holds
back a flit, every ``col_ready`` is 1 and every held credit that may return
is being returned. With the minimal downstream starved, waiting minimal
requests do not count as work.

3 Runs
======

Both models were run with rumur 2025.02.02, its C compiled with
``cc -O2 -mcx16``, on two threads. The results are given in the table below.

===============  =========  ==========  ===========  ======  ==============
Model            States     State bits  Rules fired  Time    Result
===============  =========  ==========  ===========  ======  ==============
credit_messages  2,348,111  620         11,552,832   74 s    No error found
switch_pipeline  854,156    748         3,649,524    112 s   No error found
===============  =========  ==========  ===========  ======  ==============

Of the message model's states, scenario 0 takes 547,313, scenario 1
1,092,188 and scenario 2 708,610. ``make model`` took 3 min 19 s with both
compilations. A second run gave the same state counts in 73 s and 121 s.
rumur is the Debian package of that name.

4 What the models leave out
===========================

The following are not in either model and are left to the testbenches:

* more than two tiles, two columns, one port per column and one VC of each
  kind, and three-flit packets.
* the tile's split engine, header rewrite, SEC-DED, error drops and the ring.
* resets. Both models start from the state after a reset of the block and
  its neighbours.
* the cycle timing of the tile and of the link in the message model, and the
  link and the tile's buffer slots in the cycle model, where the tile is a
  script of requests that sends every granted branch.
* throughput. The models show only that traffic drains.
* the route queue bound. Scripts of three requests per VC never fill the
  cycle model's six entries, so the eight entries of the block are argued
  from ``BRANCH_DEPTH`` plus the two registers between the tile and the
  column, not checked.

The message model takes the offer and the slice's decision in one step, and
it lets an eligible offer lose arbitration only when another tile has an
eligible offer for the same column waiting. It abstracts the hold of the
open segment as expiring at any time, and it has no column output register,
so a place is freed when its flit is taken. The cycle model holds the
register, the hold and the arbitration as specified.

5 Modelling decisions
=====================

Where the microarchitecture left a choice open, the models take the
following, and the microarchitecture now states each one:

* The output buffer is read in column order, the order of the places that
  the grants reserved. Read in arrival order, two segments written in the
  same cycles would interleave their packets. This was not run as a variant.
* Every term of eligibility comes from the state at the start of the cycle.
  The credit return of that cycle is the only bypass. A place freed by a flit
  that moves into the output register, and a segment whose last flit arrives,
  count from the next cycle.
* The hold of the open segment lasts the three cycles after a grant with
  ``more`` at 1.
* The flit for the head place passes straight into the output register in
  the cycle it arrives, even when later places already hold flits.
* The request queue is never full for a tile that keeps to four ungranted
  requests per VC, because its head leaves in cycle n + 3 of the offer and
  the first request raised after the grant is pushed in cycle n + 4.
* The result of an offer is applied before the offer of its cycle is
  chosen, and a refusal stops its VC in that cycle.

The message model also orders a grant stage's pop before its tile takes the
grant, which the block gets from the timing above.

6 Counterexamples
=================

One rule of the microarchitecture, as it stood when the models were
written, failed. The other counterexamples come from rules broken on
purpose to show that the models catch a fault. Each row of the table below
gives the failing case and its fix, and names the block bench test that
covers it.

===  ================  ============================================  ============================  ===============================
Row  Model, source     Failing case                                  Fix                           Bench test
===  ================  ============================================  ============================  ===============================
1    Cycle, rule of    1. Tile 1 is granted 2 flits of column 0, VC  The grant stage makes no      ``follower_retry``
     the grant stage   0, leaving 1 credit. 2. Tile 0 queues two     offer for a VC from the
                       2-flit requests for column 0 on VC 0. The     cycle a refusal arrives
                       head is refused for credit and its follower   until its offers in flight
                       by the flag. 3. The refusal brings f to 1,    have all returned, then
                       so entry 1 is offered again as a follower     offers again from the head.
                       and refused, every two cycles, after the
                       credit is back at 3. Caught after 23 cycles
                       by the watchdog.
2    Message, broken   1. Tile 0 is granted its escape packets of 2  A grant needs ``used`` plus   ``column_room``
     on purpose:       and 1 flits on column 0, ``used`` 3. 2. Tile  its length to be at most
     grant without     1 is granted a 2-flit minimal packet on       ``COLUMN_DEPTH``.
     room              column 0, and its second place is past the
                       buffer.
3    Message, broken   1. Minimal downstream starved. Both tiles     The branch queue keeps one    ``escape_past_starved_minimal``
     on purpose: no    send 2-flit minimal broadcasts to both        entry for each escape VC.
     escape entry      columns. 2. Tile 1 is granted both of its
                       branches, leaving 1 credit on each column.
                       3. Tile 0's two minimal branches fill its
                       branch queue and are never granted, so its
                       escape packet is never split. Deadlock.
4    Cycle, broken on  1. Tile 0 queues escape requests of 2 and 1   A follower is eligible only   ``follower_retry``
     purpose:          flits for column 0 while tile 1 holds the     when the last offer of its
     follower          column. 2. The head is refused and the        tile and VC at the slice was
     eligible after a  follower is granted. Tile 0 sends the head's  granted.
     refused head      branch under a grant made for the follower's
                       length, so the route does not match.
===  ================  ============================================  ============================  ===============================

6.1 Bench tests
---------------

``follower_retry``
  Route tables at reset values, so group g goes to port g. Credit returns of
  port 0, VC 0 are withheld while tile 1 sends two three-flit packets and
  one two-flit packet to group 0 on VC 0, which leaves the count at 0. Tile 0
  then sends one-flit packets on VC 0 with groups 0, 1 and 2 set, so it
  raises requests for column 0 in consecutive cycles, and the grant stage
  offers the second and third as followers of the first, which is refused
  for credit. One-flit branches are needed here, because the follower
  spacing keeps a longer packet's follower from being in flight when the
  refusal arrives. The withheld returns are then given back, one a cycle,
  with ``col_ready`` held high. Every branch of tile 0 must leave column 0
  within 100 cycles of the last return, in split order, each with the
  ``col_port`` and length of its own header. The run is repeated with the
  count of port 0 left at 8 and tile 2 sending one-flit packets to port 3 on
  VC 0 in the same cycles, so that tile 0's head offers are also refused by
  arbitration, with the same checks.

``column_room``
  ``col_ready`` of column 0 is held low while all eight tiles send
  three-flit packets on distinct ports and VCs of column 0, so that credit
  never limits the grants. After 60 cycles ``col_ready`` is raised. Every
  flit must leave exactly once and every packet contiguous, and an assertion
  bound to the slice checks that ``used`` never exceeds ``COLUMN_DEPTH`` and
  that no write lands on a filled slot. While the column is held, exactly
  three packets may be granted to it: two fill six places, the first flit
  moves into the output register and frees its place, and the third fills
  the buffer to eight.

``escape_past_starved_minimal``
  Credit returns of VCs 0 and 1 are withheld on every port for the whole
  run. Tiles 0 and 1 each send minimal three-flit packets to all 64 groups
  on VCs 0 and 1 until their links stop taking flits, which fills every
  ungranted branch entry that minimal traffic may use. Each tile then sends
  20 escape packets of one to three flits on VCs 2 and 3 to random groups.
  Every escape packet must leave its columns within 2,000 cycles, in split
  order per tile and VC, while the minimal VCs stay blocked.

7 Fault runs
============

``make model-fault`` builds both models with one rule broken and passes only
when rumur reports the expected error. The broken rules and their results
are given in the table below.

===============  =================================  =====================  =======  ====
Model            Broken rule                        Error reported         States   Time
===============  =================================  =====================  =======  ====
credit_messages  Grant without the room check       column buffer          32,960   1 s
                 (``CHECK_ROOM`` false)             overflow
switch_pipeline  No retry wait after a refusal      no progress with       113,193  13 s
                 (``RETRY_FROM_HEAD`` false),       every neighbour ready
                 scenario 0 only
===============  =================================  =====================  =======  ====

Rows 3 and 4 of the counterexample table came from two more variants, made
with sed on a copy of each model. Removing the escape entry replaces
``(v = MINIMAL & escape_entries(t) = 0 ? 1 : 0)`` by 0 in
``credit_messages.m``, and rumur reports a deadlock after 797,659 states in
22 s. Removing the follower check deletes ``& (!o.follows |
!refused[c][t][o.vc])`` from ``eligible`` in ``switch_pipeline.m``, and
rumur reports "route does not match the branch" after 227,104 states in
18 s. Both are run with the flags that ``make model`` uses.
