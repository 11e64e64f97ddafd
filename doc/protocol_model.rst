..
   ===========================================================================
   protocol_model.rst  Protocol models of the Brezice-MCR credit flow
   ===========================================================================

===============================
Brezice-MCR protocol models
===============================

The credit flow control of Brezice-MCR is checked by two Murphi models in
model/protocol/, verified by rumur. It covers the link credits, the splitting
of complete packets, the requests with their tags and queues, the offers with
their followers and their pacing, the grants that reserve output credit and
column buffer room, the busy spacing of each column, the scheduled arrival of
granted flits in a first-in first-out column buffer, and the credit returns.
The message model checks the protocol under every order of its messages. The
cycle model checks the grant stage and column slice rules of the top
microarchitecture cycle by cycle, including the slice arbitration and the
deferral of a VC refused for credit made after release 1.0, and bounds the wait of
every request. ``make model`` runs both outside CI and fails when either
reports an error. It fails today on one run of the cycle model, in which the
waiter rule of the slice arbitration does not keep the wait bound
(section 6, row 9).

1 Models
========

1.1 Message model
-----------------

``credit_messages.m`` holds two tiles, two columns of one port each, and one
minimal and one escape VC. Each tile has a link sender, the buffer slots of
each VC, the split of a complete packet into one branch per column, a branch
queue with one entry kept for the escape VC, and the branches granted to it in
grant order. Each grant stage has a request queue per VC, the count of offers
in flight, and the results of its offers in a channel of their own. Each slice
has its credit counts, ``used``, the places of its buffer in arrival order
with their tags and state (free, granted, written), and the refusal flags.
Each column receiver checks every flit it takes and returns its credits.

Every rule is one message taken by its receiver, and the rules fire in any
order. A message whose only effect is a delay at its receiver is taken in the
step that sends it: a link flit arrives as it is sent, a link credit reaches
the sender as its slot is freed, a request is pushed as it is raised, and a
credit return reaches the count as the receiver sends it. A message that its
receiver does not expect stops the run with an error, for example a grant for
a VC with no ungranted request, a branch flit whose link flit has not arrived,
or a flit whose place holds the tag of another VC.

The block writes a column only in the window of the oldest packet granted to
it, and the message model has no cycles to place windows in. It therefore
lets a tile's flit reach a column only when the place at the column's write
index is granted to that tile. The cycle model checks that the windows hold
in time.

The packets of each run are fixed by a scenario, and every order of the events
in it is explored. The scenarios are given in the table below, with lengths in
flits and columns in parentheses.

========  =========================  =========================  ===============
Scenario  Tile 0                     Tile 1                     Purpose
========  =========================  =========================  ===============
0         Minimal 2 (0), 2 (0).      Minimal 2 (0). Escape 2    Contention for
          Escape 2 (0), 1 (0)        (0)                        credit and room
1         Minimal 2 (0, 1). Escape   Minimal 2 (0, 1). Escape   Broadcasts past
          1 (0, 1)                   1 (0)                      a column's
                                                                credit
2         Minimal 1 (1), 2 (0, 1).   Escape 1 (0, 1)            Short packet
          Escape 2 (1), 2 (1)                                   ahead of a
                                                                broadcast
========  =========================  =========================  ===============

1.2 Cycle model
---------------

``switch_pipeline.m`` is one rule per cycle of ``clk``. It holds the registers
of the top's request, grant and column path for two tiles and two columns of
one port each: the request queues, the offers in flight with ``follows``, the
offer pacing of each grant stage, the retry after a refusal, the refusal
flags, the credit counts with the registered return and its same-cycle
bypass, ``used``, the busy count of each column, the round robin over VCs,
the route queues and the steering, the buffer places with their tags, and the
column output register with its bypass.

Each slice also holds the arbitration registers of the top microarchitecture
(section 3.3) as they stood at commit d3cb01e, in which a tile with a valid
refusal record was no waiter. The later rules of commit a433c72, in which a
waiter is a waiting tile that has offered at the column in the current or
the previous step, and equal ages are served round robin, and those of
commit 0e4e6ed (the pending marks, held tiles and credit reservation of the
slice, and the passed VCs of the grant stage) are not yet in the model, and
the counterexample of section 6 was found on the earlier rule.
The registers are the holder, its turn of one or two grants, the waiting mark
and age of each tile with the tick of the age steps, the ``tight`` and
``oldest`` registers, and each tile's record of a refusal for credit with its
VC and any bit. A refusal without credit for the offer's length returns the
``defer`` bit with the result and writes the record. A return to the
record's VC, or to either VC when the any bit is set, clears it and drives
``wake`` for the tile in the next cycle. Each grant stage holds the deferral
of each VC, set by a refusal with ``defer`` and cleared by a wake, and a
deferred VC makes no offer. It chooses among its VCs round robin, except
that a candidate to the column of its last grant goes first, but never
twice in a row past the VC whose turn it is. The slice grants by the four
rules of section 3.3, with the thresholds of section 1.4 below.

Each tile is modelled by its grant register and its branch output. A grant
in the tile's grant register puts the branch header on ``branch_*`` in the
next cycle, and the payload follows on consecutive cycles. The tiles and the
column receivers are otherwise the rule's environment. Each cycle they choose
which VC a tile requests on (at most one a cycle, from a script of up to three
requests per VC), ``col_ready`` of each column, and which VC a receiver
returns a credit for. Registers are read at their value from the start of the
cycle except where the microarchitecture states a bypass.

A repeating VC raises the same request whenever its tile may, for ever, so
that a run of one tile at a column lasts as long as the other tile waits. Its
branches all carry one number, so they are checked at the column for their
packets, routes, windows and credits, but not for order or loss.

A grant decided in cycle d writes the tags of its places, and each place
carries the cycle in which its flit is due in the switch input register,
d + 4 for the header and one cycle later for each payload flit. A flit that
arrives in any other cycle, or a due flit that does not arrive, is an error.

The scripts of the cycle model are given in the table below. L is the longest
packet, 2 in the first configuration and 3 in the second.

========  ===============================  ===============================
Scenario  Tile 0                           Tile 1
========  ===============================  ===============================
0         Minimal L (0), L (0), 1 (1).     Minimal L (0)
          Escape 1 (1)
1         Minimal L (0). Escape L (0),     Escape L (0), 1 (1)
          1 (0)
2         Minimal L (1), L (1).            Escape L (1)
          Escape L (1)
3         Minimal 1 (0), L (1).            Minimal L (1), L (0)
          Escape L (0)
4         Escape L (0), L (0)              Minimal 1 (0), repeating
5         Minimal L (0). Escape L (0)      Escape 1 (0), repeating
========  ===============================  ===============================

A scenario runs with every receiver returning its credits, or with the
minimal downstream starved, returning none after reset. Its receivers are
either free or paced. A free receiver may hold back a flit or a credit for
ever. A paced one takes a flit from a full output register and returns a
held credit in every fourth cycle, and in the other cycles as it chooses, so
it may be as slow as one flit and one credit in four cycles. The runs are
given in the table below. The configuration with three-flit packets takes
runs 0 to 10, and run 16 is checked on its own because it fails.

===  ========  ==================  =========  ============================
Run  Scenario  Minimal downstream  Receivers  Covers
===  ========  ==================  =========  ============================
0    0         Returning           Free       Refusals for credit and
                                              wakes
1    0         Starved             Free       Escape past a starved VC
2    2         Returning           Free       Escape run beside a minimal
                                              run
3    2         Starved             Free       Two VCs of tile 0 refused
                                              for credit at column 1
4    4         Returning           Free       A run that holds a column
5    4         Starved             Free       The same, minimal starved
6    5         Returning           Free       A run that shares its credit
7    5         Starved             Free       The same, minimal starved
8    2         Starved             Paced      Escape behind a VC refused
                                              for credit every time
9    4         Returning           Paced      A waiter beside a holder
                                              that keeps the column
10   5         Starved             Paced      Escape behind a starved VC,
                                              with a holder
11   0         Returning           Paced      A refused VC that defers
                                              and is woken
12   1         Returning           Free       Back-to-back runs to one
                                              column
13   1         Starved             Free       The same, minimal starved
14   3         Returning           Free       Both tiles alternating
                                              columns
15   3         Starved             Free       The same, minimal starved
16   5         Returning           Paced      A waiter beside a VC that
                                              is deferred again and again
===  ========  ==================  =========  ============================

1.3 Sizes
---------

The models run at the smallest sizes at which requests collide on credit,
room and the busy column. Their sizes against the block's are given in the
table below.

=======================  =====  =============  ===========
Item                     Block  Message model  Cycle model
=======================  =====  =============  ===========
Tiles                    8      2              2
Columns, ports each      8, 8   2, 1           2, 1
VCs (minimal, escape)    2, 2   1, 1           1, 1
Packet length            1-3    1-2            1-2, 1-3
Link slots per VC        3      2              none
``CREDIT_INIT``          8      3              3
``COLUMN_DEPTH``         8      4              4, 5
``BRANCH_DEPTH``         6      2              4
Requests per VC          4      2              3
Offers in flight per VC  3      3              3
Route queue entries      8      2              6
Turn, grants             2      none           2
=======================  =====  =============  ===========

The constants of the slice arbitration are derived in section 1.4. The
message model's packets fill every link slot of their VC, as a three-flit
packet does in the block.

1.4 Scaled arbitration
----------------------

The wait bound of the top microarchitecture (section 3.7) is built from the
period in which a tile offers each of its VCs, a turn of 2 grants, the step
of the ages and the tight limit. Each waiter is given one offer period and
one turn, and the holder one last turn. For k waiters the column turns tight
at the largest age, in steps, for which that many steps, one more step, the
holder's last turn and k reserves fit within the limit. The cycle model takes
the same sums over its own VCs and packets, with steps of 4 cycles and a
limit at which two waiters make the column tight at once, as given in the
table below.

==========================  ==============  ===============  ===============
Figure                      Block           Two-flit         Three-flit
==========================  ==============  ===============  ===============
Offer period                5 x 3 = 15      3 x 2 = 6        3 x 3 = 9
Turn                        2 x 3 = 6       2 x 2 = 4        2 x 3 = 6
Reserve per waiter          15 + 6 = 21     6 + 4 = 10       9 + 6 = 15
Age step, cycles            16              4                4
Tight limit                 176             2 x 10 + 4 + 4   2 x 15 + 6 + 4
                                            = 28             = 40
Tight age, one waiter       8 steps         2 steps          3 steps
Tight age, two waiters      7 steps         0                0
Offer wait                  15 + 3 = 18     6 + 3 = 9        9 + 3 = 12
Wait bound                  195             9 + 28 + 1 = 38  12 + 40 + 1 = 53
==========================  ==============  ===============  ===============

The block's offer period counts a tile's own offer, its three other VCs and
one pass of the column preference, and the model's counts its own offer,
its other VC and one pass. The derivation then carries over step by step
with 4 in place of 16. A waiter's age at its grant stays within the model's
limit for one and for two waiters, at 4 x 2 + 4 + 4 + 10 = 26 and
1 + 4 + 20 = 25 cycles with two-flit packets and 4 x 3 + 4 + 6 + 15 = 37 and
1 + 6 + 30 = 37 cycles with three-flit packets.

Each age saturates at the one-waiter threshold, the largest age that the
tight condition reads at two tiles. Rule 2 takes the older of two waiters,
so the slice also keeps which of two waiting tiles is a step ahead, and the
choice is the one that full ages give. The tick counts only while a tile
waits at the slice and rests at 0 otherwise, so the first waiter's first
step comes a full step after its refusal, the latest that the block allows.

2 Properties
============

Every property is checked in every reachable state. A violation stops the run
with an error trace. The properties are given in the table below.

============================  ==========================================  ========
Property                      Check                                       Models
============================  ==========================================  ========
Link credits conserved        Sender credits plus occupied slots equal    Message
                              the slots of the VC, and no flit arrives
                              without a free slot
Complete packets only         No branch flit is sent before its link      Message
                              flit has arrived
Output credits conserved      Count plus granted flits in the block plus  Both
                              the return in flight plus flits held by
                              the receiver equal ``CREDIT_INIT``, and no
                              count goes below 0 or above
                              ``CREDIT_INIT``
No receiver overflow          A receiver never holds more than            Both
                              ``CREDIT_INIT`` flits of a port and VC
No buffer overflow            A grant never reserves past                 Both
                              ``COLUMN_DEPTH``, ``used`` counts every
                              granted and written place, written places
                              come ahead of granted ones, and every flit
                              lands in a granted place
Grant order at the column     The place at the write index holds the      Both
                              tag of the arriving flit's tile and VC
Scheduled arrival             Every flit is in its switch input register  Cycle
                              in exactly the cycle that its grant gives,
                              no two tiles write one column in a cycle,
                              and no grant reaches a tile whose previous
                              branch has flits still to send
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
Wait bound                    In paced runs, the oldest ungranted         Cycle
                              request of each VC is granted within the
                              wait bound of section 1.4 of a cycle in
                              which its credit and room cover it. A
                              cycle in which its credit no longer covers
                              it ends the wait
============================  ==========================================  ========

The message model is built so that every cycle of its state graph is a
self-loop: a refused offer that does not follow changes nothing, so it is not
a rule. A state with no rule is then a deadlock, and rumur's check for stuck
states finds it. Because every maximal path of the message model ends in such
a state, escape traffic leaves in every order of events, not only in some. In
the cycle model a livelock can repeat for ever, so it is caught by the
12-cycle watchdog, which counts only cycles in which every ``col_ready`` is 1
and every held credit that may return is being returned. With the minimal
downstream starved, waiting minimal requests do not count as work.

The wait bound is that of section 3.7 of the top microarchitecture, at the
model's constants (section 1.4). The oldest ungranted request of a VC stays
at the head of its queue until the result of its grant arrives, so the check
counts the queue entry behind the grants still on their way. A wait starts
in a cycle in which the count of the request's port and VC, with the return
of that cycle, covers its length and ``used`` leaves room for it, and ends
with the decision that grants it. Room that another grant takes in the
meantime does not end the wait, because the tight rule holds room back for
the oldest waiter. Credit that another request takes does end it, and a new
wait starts once credit and room cover the request again, because section
3.7 states no bound for a packet whose credit other tiles take as it comes
back. A copy of the model in which such a wait runs on fails in run 10 on
exactly that case (section 7). A starved VC waits for ever, and so does any
request at a free receiver that holds its flits back, so the bound is
checked only for the VCs that are not starved and only in paced runs.

3 Runs
======

Both models were run with rumur 2025.02.02, the Debian package, its C
compiled with ``cc -O2 -mcx16``, on eight threads. The results of
``make model`` are given in the table below.

======================  =========  ==========  ===========  ======  ==================
Model                   States     State bits  Rules fired  Time    Result
======================  =========  ==========  ===========  ======  ==================
credit_messages         1,329,207  592         6,178,121    11 s    No error found
switch_pipeline         6,144,469  808         20,278,498   187 s   No error found
switch_pipeline_long    7,651,143  854         22,616,383   182 s   No error found
switch_pipeline_waiter  394,099    808         820,416      7 s     Wait bound
                                                                    exceeded
======================  =========  ==========  ===========  ======  ==================

``switch_pipeline`` is the cycle model on runs 0 to 15. ``switch_pipeline_long``
is the cycle model with three-flit packets and a buffer of five places on
runs 0 to 10, and ``switch_pipeline_waiter`` the cycle model on run 16 alone,
both written by ``make model`` from the same source. ``make model`` took
7 min 40 s with the compilations and then failed on run 16, as row 9 of the
counterexample table describes. How many states a failing run visits
depends on the order of its threads. On one thread run 16 fails after
996,435 states in 165 s, with the shortest trace, which row 9 gives.

The states of each run, from runs of one run at a time, are given in the
table below. The runs of the three-flit configuration that ``make model``
leaves out are in parentheses.

===  =========  ===========
Run  Two-flit   Three-flit
===  =========  ===========
0    490,349    1,282,130
1    34,893     60,384
2    193,857    1,191,282
3    51,897     179,784
4    346,088    997,017
5    4,746      11,020
6    396,208    827,936
7    230,728    352,428
8    140,530    433,008
9    595,574    1,610,381
10   620,579    705,773
11   1,009,734  (2,855,757)
12   773,875    (3,027,726)
13   425,490    (1,217,617)
14   750,687    (6,521,573)
15   79,234     (218,568)
===  =========  ===========

Before the arbitration changed after release 1.0, the cycle model had 609,042 states with two-flit packets
and 1,038,174 with three-flit packets. The waiting marks and the ages
account for most of the growth. With the ages kept up to the limit, 7 steps,
instead of saturating at the one-waiter threshold, run 0 had 1,430,252
states instead of 490,349.

4 What the models leave out
===========================

The following are not in either model and are left to the testbenches:

* more than two tiles, two columns, one port per column and one VC of each
  kind, and three-flit packets in the message model.
* more than two waiters at one column, so the tight ages for three to eight
  waiters are not checked.
* the tile's split engine, header rewrite, SEC-DED, error drops and the ring.
  The cycle model takes the tile's requests from a script, so the tile's
  latency from link to request is not checked. The message model checks only
  that splitting a packet after its tail cannot deadlock the link.
* resets. Both models start from the state after a reset of the block and its
  neighbours.
* the cycle timing of the tile and of the link in the message model, and the
  link and the tile's buffer slots in the cycle model.
* throughput. The models show only that traffic drains. That seven places
  keep a column busy under back-to-back three-flit packets is argued in the
  top microarchitecture, not checked.
* the buffer's pointers and clock gates. Both models keep the buffer shifted
  so that place 0 is the oldest, which stands for a write pointer that
  advances with every arriving flit and a read pointer that advances with
  every flit that the output register takes. A tag stands for the port and VC
  of the RTL, and also holds the tile, which only the checks read.
* the route queue bound. Scripts of three requests per VC never fill the
  cycle model's six entries, so the eight entries of the block are argued
  from ``BRANCH_DEPTH`` plus the two registers between the tile and the
  column, not checked.
* the port of a record of a refusal for credit. With one port per column, a
  record holds only its VC and any bit.
* the saturation of the ages at 15 steps, and a tick that runs while no tile
  waits (section 1.4).
* waits at free receivers and waits of a starved VC (section 2).

The message model takes the offer and the slice's decision in one step. It
lets an eligible offer be refused when another tile has an eligible offer for
the same column waiting, or when a packet granted to the column has not yet
arrived, which covers every cycle in which the column is busy, and so every
choice that rules 1 to 4 can make. It has no column output register, so a
place is freed when its flit is taken. It has no deferral, wake or column
preference, and a VC that the cycle model would defer is offered again in
it. The cycle model holds the register, the busy count, the arbitration and
the deferral as specified.

The configuration with three-flit packets leaves out runs 11 to 15 to stay
within five minutes. Taken one at a time they have 13,841,241 states. Their
scenarios run with two-flit packets, and the wait bound with three-flit
packets is checked in runs 8 to 10.

5 Modelling decisions
=====================

Where the microarchitecture left a choice open, the models take the
following:

* A grant decided in cycle d is in ``used`` and in the credit count for the
  decision of cycle d + 1. A one-flit grant leaves the next cycle free, so a
  ``used`` that took the grant one cycle later overflows the buffer (row 8 of
  the counterexample table).
* The pacing of a grant stage counts from every offer, granted or refused. The
  busy count of a slice counts only from a grant.
* Every term of eligibility comes from the state at the start of the cycle,
  the busy count included. The credit return of that cycle is the only bypass.
  A place freed by a flit that moves into the output register counts from the
  next cycle.
* After reset the holder of a slice is the last tile, with a turn of 2, so
  the round robin starts from tile 0 and rule 1 gives the holder no extra
  grant once the column is tight.
* The waiting marks, the ages and the records are read from the state at
  the start of the cycle, like eligibility, and the ``tight`` and ``oldest``
  registers from the state at the start of the cycle before.
* ``defer`` goes with every refusal whose count, with the return of that
  cycle, does not cover the offer's length, a refused follower's included.
* The column of a tile's last grant, for the preference of its grant stage,
  is that of the offer whose grant last arrived as a result.
* A record written by a decision in cycle d is cleared only by a return
  applied from cycle d + 1, because the return of cycle d is already in that
  decision's count. ``wake`` then passes through the slice's register and
  the grant stage's register, as ``defer`` does with the result. The wake
  that answers a refusal then arrives at least one cycle after it, and a
  wake meets a refusal with ``defer`` only when it answers an earlier
  refusal of the tile. A copy of the model in which the refusal wins over such a wake
  reports no error (section 7).
* When no flit is stored, the flit that arrives passes straight into the
  output register in the cycle it arrives.
* A tile that receives a grant while its previous branch still has flits to
  send is an error in the cycle model. The tile would queue the grant, but a
  top that paces its offers never makes it do so, and the error shows that.
* The branch on ``branch_*`` holds its branch queue entry until its tail has
  left. This only limits when the tile may raise a request.
* The request queue is never full for a tile that keeps to four ungranted
  requests per VC, because its head leaves in cycle n + 3 of the offer and the
  first request raised after the grant is pushed in cycle n + 4.
* The result of an offer and a wake are applied before the offer of their
  cycle is chosen, and a refusal stops its VC in that cycle.

The message model also orders a grant stage's pop before its tile takes the
grant, which the block gets from the timing above.

No rule of the scheduled column writes failed. One rule of the slice
arbitration fails the wait bound (row 9 of the counterexample table). It is
modelled as the top microarchitecture states it, and run 16 fails until the
rule changes. Every other rule of the grant stage, the column slice and the
tile was run as the top microarchitecture and the interface specification
state it, and passed without a change.

6 Counterexamples
=================

Two rules of the microarchitecture failed. One failed when the models were
first written and was changed (row 1). The other is the waiter rule of
the arbitration after release 1.0 (row 9), which the cycle model still fails. The other
counterexamples come from rules broken on purpose, or read in a way that the
microarchitecture must rule out, to show that the models catch a fault. Each
row of the table below gives the failing case and its fix, and names the
block bench test that covers it.

===  ================  ============================================  ============================  ===============================
Row  Model, source     Failing case                                  Fix                           Bench test
===  ================  ============================================  ============================  ===============================
1    Cycle, rule of    1. Minimal downstream starved. Tile 1 is      The grant stage makes no      ``follower_retry``
     the grant stage   granted 2 flits of column 0 on the escape     offer for a VC from the
                       VC, leaving 1 credit. 2. Tile 0 queues        cycle a refusal arrives
                       escape requests of 2 and 1 flits for column   until its offers in flight
                       0. The head is refused for credit and its     have all returned, then
                       follower by the flag. 3. The refusal brings   offers again from the head.
                       f to 1, so the follower is offered again and
                       refused, every two cycles, after the credit
                       is back at 3. Caught by the watchdog.
2    Message, broken   1. Tile 0 is granted a 2-flit escape packet   A grant needs ``used`` plus   ``column_room``
     on purpose:       and tile 1 a 2-flit minimal packet on column  its length to be at most
     grant without     0, ``used`` 4. 2. Tile 0's first flit         ``COLUMN_DEPTH``.
     room              arrives. 3. Tile 0's 1-flit escape packet is
                       granted, and its place is past the buffer.
3    Message, broken   1. Minimal downstream starved. Both tiles     The branch queue keeps one    ``escape_past_starved_minimal``
     on purpose: no    send 2-flit minimal broadcasts to both        entry for each escape VC.
     escape entry      columns. 2. Tile 1 is granted both of its
                       branches, leaving 1 credit on each column.
                       3. Tile 0's two minimal branches fill its
                       branch queue and are never granted, so its
                       escape packet is never split. Deadlock.
4    Cycle, broken on  1. Minimal downstream starved. Tile 1 is      A follower is eligible only   ``follower_retry``
     purpose:          granted 2 escape flits on column 0, and tile  when the last offer of its
     follower          0's 2-flit escape head for column 0 is        tile and VC at the slice was
     eligible after a  refused in the same decision. 2. Its 1-flit   granted.
     refused head      follower is granted. 3. Tile 0 takes the
                       grant for its head and sends a 2-flit
                       branch on the follower's route of 1 flit.
5    Cycle, broken on  1. Tile 1 is granted 2 escape flits on        After a grant of length L in  ``column_busy``
     purpose: slice    column 0 in cycle d. 2. Tile 0 is granted 2   cycle d, the slice grants
     grants while the  minimal flits on column 0 in cycle d + 1.     nothing in cycles d + 1 to
     column is busy    3. In cycle d + 5 both switch input           d + L - 1.
                       registers hold a flit for column 0.
6    Cycle, broken on  1. Tile 0 offers 2 minimal flits for column   After an offer of length L    ``offer_pacing``
     purpose: grant    0 in cycle n and 1 escape flit for column 1   in cycle n, the grant stage
     stage without     in cycle n + 1. 2. Both are granted. 3. The   makes no offer in cycles
     pacing            second grant's header is due on ``branch_*``  n + 1 to n + L - 1.
                       in the cycle of the first branch's payload.
7    Message, broken   1. Tile 0's 2-flit minimal header arrives     The tile splits a packet      ``payload_gaps``
     on purpose:       and the packet is split. 2. Its branch to     only once its tail has been
     split from the    column 0 is granted and the header is sent.   in the link register.
     header            3. The payload flit is sent before it has
                       arrived on the link.
8    Cycle, rule read  1. Tile 0 is granted 2 escape flits on        A grant decided in cycle d    ``column_room``
     the other way:    column 0 in cycle d, then its 1-flit          counts in ``used`` for the
     ``used`` takes a  follower in cycle d + 2, ``used`` 3 of 4.     decision of cycle d + 1.
     grant one cycle   2. Its 2-flit minimal packet is granted in
     late              cycle d + 3 against a ``used`` of 2, and
                       its second place is past the buffer.
9    Cycle, rule of    1. Run 16. Tile 1's one-flit escape requests  None yet. The rule is         None yet
     the slice: a      for column 0 are granted in cycles 4 to 6,    modelled as the top
     tile with a       so tile 1 holds column 0 and the escape       microarchitecture states it,
     record of a       count is 0. 2. In cycle 13 tile 0's 2-flit    and run 16 fails.
     refusal for       escape offer is refused for credit, which
     credit is no      writes tile 0's record. Its 2-flit minimal
     waiter            head has credit and room, and its wait
                       starts. 3. From then on, every six cycles,
                       an escape credit comes back and wakes tile
                       0, tile 0's escape is offered again and
                       refused, because tile 1 has taken that
                       credit, and its record is written again.
                       Tile 0's minimal offer is decided two
                       cycles later, while the record is valid, so
                       tile 0 is no waiter, the column is not
                       tight, and tile 1 wins by rule 1. 4. In
                       cycle 51 the minimal request has waited 38
                       cycles with credit and room.
10   Cycle, broken on  1. Run 9. Tile 1 raises one-flit minimal      When the column is tight,     None yet
     purpose: no       requests for column 0 for ever and holds the  the holder keeps it only
     tight rule        column. 2. Tile 0's 2-flit escape head has    within its turn, and rule 2
                       credit and room, and each of its offers       serves the oldest waiter.
                       meets an eligible offer of tile 1. 3. Tile 1
                       is granted by rule 1 every time, and tile 0
                       waits past 38 cycles.
11   Cycle, broken on  As row 10, with the column tight from tile    The holder keeps a tight      None yet
     purpose: the      0's age of 2 steps. Tile 1 still wins by      column only for the second
     holder's turn     rule 1, and tile 0 waits past 38 cycles.      grant of its turn.
     never ends
12   Cycle, broken on  1. Run 0. Tile 0's 2-flit minimal head for    A return to the record's VC   None yet
     purpose: no       column 0 is refused for credit, which writes  drives ``wake``, which
     wake              its record. 2. The credits come back and      clears the deferral.
                       clear the record, but no wake reaches the
                       grant stage. 3. The VC stays deferred with 3
                       credits at the slice, and as the oldest
                       waiter of a tight column it holds back tile
                       1's request too. Caught by the watchdog.
13   Cycle, broken on  1. Run 8, minimal downstream starved. Tile    A refusal without credit      None yet
     purpose: a        0's second minimal head for column 1 is       defers its VC, and a tile
     refusal without   refused for credit and marks tile 0 waiting,  with a valid record is no
     credit does not   with no record. 2. Its age reaches 2 steps,   waiter.
     defer             so the column is tight with tile 0 as its
                       oldest waiter, whose offer never has credit.
                       3. Rule 2 grants nothing, and tile 1's
                       escape request waits for ever. Caught by
                       the watchdog.
14   Cycle, broken on  1. Run 3, minimal downstream starved. Tile    A tile with a valid record    None yet
     purpose: a tile   0's minimal VC is refused for credit at       is no waiter.
     with a record     column 1, and its age reaches 2 steps.
     counts as a       2. The column is tight, and tile 0 is its
     waiter            oldest waiter but makes no offer. 3. Rule 2
                       refuses tile 1's escape offers for ever.
                       Caught by the watchdog.
15   Cycle, broken on  1. Run 3, minimal downstream starved. Tile    A record that held another    None yet
     purpose: no any   1's 2-flit escape packet and tile 0's first   VC sets its any bit, and any
     bit               2-flit minimal packet are granted at column   return then wakes the tile.
                       1. 2. Tile 0's 2-flit escape offer is
                       refused for credit, and then its second
                       minimal offer, which writes the record over
                       with the minimal VC. 3. The escape credits
                       come back but wake nobody, and tile 0's
                       escape VC stays deferred with 3 credits.
                       Caught by the watchdog.
===  ================  ============================================  ============================  ===============================

6.1 Bench tests
---------------

``follower_retry``
  Route tables at reset values, so group g goes to port g. Credit returns of
  port 0, VC 0 are withheld while tile 1 sends two three-flit packets and one
  two-flit packet to group 0 on VC 0, which leaves the count at 0. Tile 0 then
  sends one-flit packets on VC 0 with groups 0, 1 and 2 set, so it raises
  requests for column 0 in consecutive cycles, and the grant stage offers the
  second and third in the next two cycles as followers of the first, which is
  refused for credit. One-flit branches are used because a one-flit offer
  paces nothing, so both followers are in flight when the refusal arrives.
  The withheld returns are then given back, one a cycle, with ``col_ready``
  held high. Every branch of tile 0 must leave column 0 within 100 cycles of
  the last return, in split order, each with the ``col_port`` and length of
  its own header. The run is repeated with the count of port 0 left at 8 and
  tile 2 sending one-flit packets to port 3 on VC 0 in the same cycles, so
  that tile 0's head offers are also refused by arbitration, with the same
  checks.

``column_room``
  ``col_ready`` of column 0 is held low while all eight tiles send three-flit
  packets on distinct ports and VCs of column 0, so that credit never limits
  the grants. After 60 cycles ``col_ready`` is raised. Every flit must leave
  exactly once and every packet contiguous, and an assertion bound to the
  slice checks that ``used`` never exceeds ``COLUMN_DEPTH`` and that no flit
  is written to a slot that still holds one. While the column is held,
  exactly three packets may be granted to it: two fill six places, the first
  flit moves into the output register and frees its place, and the third
  fills the buffer to eight. The run is repeated with tiles 0 to 3 sending
  one-flit packets and tiles 4 to 7 two-flit packets, so that a grant often
  follows a one-flit grant in the next cycle while the buffer fills, with the
  same checks.

``escape_past_starved_minimal``
  Credit returns of VCs 0 and 1 are withheld on every port for the whole run.
  Tiles 0 and 1 each send minimal three-flit packets to all 64 groups on VCs 0
  and 1 until their links stop taking flits, which fills every ungranted
  branch entry that minimal traffic may use. Each tile then sends 20 escape
  packets of one to three flits on VCs 2 and 3 to random groups. Every escape
  packet must leave its columns within 2,000 cycles, in split order per tile
  and VC, while the minimal VCs stay blocked.

``column_busy``
  Route tables at reset values. Tile 1 sends 20 three-flit packets on VC 2 to
  group 0 and tile 0 sends 20 two-flit packets on VC 0 to group 1, both at
  link rate, with ``col_ready`` high and every credit returned in the cycle
  after its flit leaves. The two tiles then offer to column 0 in overlapping
  cycles, so offers arrive while the column is busy after a grant. Every
  packet must leave column 0 once and contiguous, with the ``col_port`` and
  ``col_vc`` of its own header, in split order per tile and VC. An assertion
  bound to column slice 0 checks that at most one switch input register
  targets column 0 in any cycle, and that no grant follows a grant of length
  L within L - 1 cycles. The run is repeated with tile 0 sending one-flit
  packets, so that grants to column 0 come in consecutive cycles.

``offer_pacing``
  Route tables at reset values and no other traffic. Tile 0 sends, at link
  rate, packets that alternate between two flits on VC 0 to group 0 and one
  flit on VC 2 to group 8, followed by three-flit packets on VC 1 with groups
  0 and 8 set. Its grant stage then has offers for two idle columns ready in
  consecutive cycles, and both columns grant them. An assertion bound to
  tile 0's branch pins checks that every branch header is on ``branch_*``
  exactly two cycles after its grant on ``credit_grant_*``, and that the
  branch's flits follow on consecutive cycles with ``branch_valid`` high.
  Every branch must reach its column contiguous and in split order per VC.

``payload_gaps``
  Tile 0 sends two- and three-flit packets on VCs 0 and 2 to groups 0 and 8,
  with ``link_valid`` low for one to three cycles, chosen at random, between
  the flits of each packet. Tile 1 sends one-flit packets to group 1 at link
  rate in the same cycles. No request of tile 0 may be on
  ``credit_request_*`` before its packet's tail has been in the link
  register, every branch of tile 0 must be on ``branch_*`` on consecutive
  cycles, and every packet must reach its column contiguous. In a second run
  with tile 1 idle, the first branch of each packet of tile 0 must be on the
  column bus exactly 10 cycles after its tail was on the link pins.

7 Fault runs
============

``make model-fault`` builds a model with one rule broken and passes only
when rumur reports the expected error. The checks of the slice arbitration
and the deferral run on the one run that shows their fault. The broken rules
and their results are given in the table below.

======================  ====================================  =======================  =======  ====
Model                   Broken rule                           Error reported           States   Time
======================  ====================================  =======================  =======  ====
credit_messages         Grant without the room check          column buffer overflow   13,161   <1 s
                        (``CHECK_ROOM`` false)
switch_pipeline         Grant while the column is busy        two tiles write one      16,102   <1 s
                        (``CHECK_BUSY`` false)                column in one cycle
switch_pipeline, run 9  No tight rule (``TIGHT_RULE``         request not granted      196,138  4 s
                        false), row 10                        within the wait bound
switch_pipeline, run 9  A holder keeps a tight column past    request not granted      157,146  3 s
                        its turn (``HOLDER_TURNS`` false),    within the wait bound
                        row 11
switch_pipeline, run 0  No wake (``SEND_WAKE`` false),        no progress with every   34,654   <1 s
                        row 12                                neighbour ready
switch_pipeline, run 8  A refusal without credit does not     no progress with every   49,394   1 s
                        defer (``DEFER_REFUSALS`` false),     neighbour ready
                        row 13
switch_pipeline, run 3  A record written over with no any     no progress with every   10,111   <1 s
                        bit, row 15                           neighbour ready
======================  ====================================  =======================  =======  ====

``make model-fault`` took 2 min 19 s with the compilations. On eight threads
the states visited before an error vary from one run to the next. The other
rows of the counterexample table came from variants made with sed on a copy
of each model, run with the flags that ``make model`` uses. They are given in
the table below.

===  ======================  =====================================  ================================  =========  ====
Row  Model                   Edit                                   Error reported                    States     Time
===  ======================  =====================================  ================================  =========  ====
1    switch_pipeline         ``RETRY_FROM_HEAD`` false              no progress with every neighbour  1,612,956  33 s
                                                                    ready
3    credit_messages         ``(v = MINIMAL & escape_entries(t) =   deadlock                          698,721    6 s
                             0 ? 1 : 0)`` replaced by 0
4    switch_pipeline         ``& (!o.follows | !refused[c][t]       route does not match the branch   195,405    2 s
                             [o.vc])`` deleted from ``eligible``
6    switch_pipeline         ``PACE_OFFERS`` false                  granted windows of one tile       17,834     <1 s
                                                                    overlap
7    credit_messages         Split condition ``= packets[t][v]      branch flit sent before it        1,397      <1 s
                             [split_packet[t][v]].length``          arrived
                             replaced by ``>= 1``
14   switch_pipeline, run 3  ``is_waiter`` returns the waiting      no progress with every neighbour  4,467      <1 s
                             mark alone                             ready
===  ======================  =====================================  ================================  =========  ====

Row 8 came from a copy of the cycle model whose room term also subtracts the
length granted in the cycle before. It reported "column buffer overflow"
after 7,760 states in 1 s.

Three more edits of the cycle model were run to see that the room, the credit
and the window checks are reached. Without the room term of ``eligible`` it
reports "column buffer overflow", without the credit term "credit count below
zero", and with ``ARRIVAL_DELAY`` at 4 "flit outside its granted window",
each within 11,000 states.

Three more copies of the cycle model were run on runs that pass. With a wait
that credit taken by another request does not end, run 10 reports "request
not granted within the wait bound" after 95,262 states in 2 s. There tile
0's escape head has credit when its wait starts, and tile 1's one-flit
packets take each escape credit as it comes back, which is the case that
section 3.7 of the top microarchitecture leaves without a bound. With a
refusal that wins over a wake of the same cycle (section 5), and with a
column preference that may pass over the VC whose turn it is twice in a row,
runs 0 to 15 report no error, in 6,140,831 and 6,144,469 states. The model
therefore does not show what either of those two rules guards against.
