..
   ===========================================================================
   protocol_model.rst  Protocol models of the Brezice-MCR credit flow
   ===========================================================================

===============================
Brezice-MCR protocol models
===============================

The credit flow control and the switch arbitration of Brezice-MCR are checked
by two Murphi models in model/protocol/, verified by rumur, and by a cycle
model of the whole switch in model/cycle/. The Murphi models cover the link
credits, the splitting of complete packets, the requests with their tags and
queues, the offers with their followers and their pacing, the grants that
reserve output credit and column buffer room, the busy spacing of each
column, the scheduled arrival of granted flits in a first-in first-out
column buffer, and the credit returns. The message model checks the protocol
under every order of its messages. The Murphi cycle model checks the grant
stage, column slice and branch queue rules cycle by cycle at the smallest
size at which requests collide, and bounds the wait of every request. The
switch model runs the same rules at the block's size on the block bench's
traffic and gives throughput and waits. Both cycle models hold the rules of
the top microarchitecture, sections 2.2, 2.3 and 3.3, as the RTL of commit
b285d64 implements them, with the reservation kept by its owner until its
grant, and the branch queue rule of the tile microarchitecture, section 5,
as commit d4565f5 implements it.

``make model`` runs the Murphi models outside CI and fails when one reports
an error. It fails today, because in run 15 a request waits past the scaled
bound behind the credit reservation (section 6, row 18), which the block
bench's wait limit also misses. The same runs checked with the bound taken
out make progress, so the reservation no longer deadlocks (row 16). ``make
cycle-model`` runs the switch model and fails when a figure misses its
target. It fails today on the lock-step case, whose slowest tile misses 990
in some phases of its start, as the block bench does from some common
starts, and on one draw of start offsets (section 3.2).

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

Each slice also holds the arbitration registers of the top
microarchitecture, section 3.3. They are the holder with its turn of one or
two grants, the waiting mark and age of each tile with the tick of the age
steps, the offers seen in the current and the previous step, the ``tight``,
``oldest`` and ``strict`` registers, the pending mark of each tile and VC,
the lock, the reservation with its VC and owner, and each tile's record of a
refusal for credit with its VC and any bit. A waiter is a waiting tile that
has offered at the column in the current or the previous step. A tile is
held while its record stands and none of its VCs is pending. A refusal for
credit, and the refusal of another tile's offer to the reserved VC, return
the ``defer`` bit with the result and write the record. A refused follower
does neither. A return to the record's VC, or to either VC when the any bit
is set, clears the record and drives ``wake`` for the tile in the next
cycle. The slice grants by the four rules of section 3.3, with the
thresholds of section 1.5 below.

Each grant stage holds the deferral of each VC, set by a refusal with
``defer`` and cleared by a wake, and a deferred VC makes no offer. It holds
the wait of each VC refused at a column without ``defer`` and the mark of a
VC passed over there, and a VC that is not passed over makes no offer to a
column where another VC of its tile is. It chooses among its VCs round
robin, except that a candidate to the column of its last grant goes first,
and otherwise one to the next column, with up to three passes in a row over
the VC whose turn it is while its results are grants. With two columns the
next column is the other one, so only the first preference can change a
choice in the model.

Each tile is modelled by its grant register, its branch output and the
request rule of its branch queue. A grant in the tile's grant register puts
the branch header on ``branch_*`` in the next cycle, and the payload follows
on consecutive cycles. A tile keeps at most two ungranted requests on a VC,
and raises the second only while its other VC has no request, branch or
script left. Every request of a script is a packet of one branch, whose grant
arrives after the VC has loaded its next packet, so the grant mark of the
tile microarchitecture never allows the second request here. The tiles and
the column receivers are otherwise the rule's environment. Each cycle they
choose which VC a tile requests on (at most one a cycle, from a script of up
to three requests per VC), ``col_ready`` of each column, and which VC a
receiver returns a credit for. Registers are read at their value from the
start of the cycle except where the microarchitecture states a bypass.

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
given in the table below. Runs 13 to 16, those of scenario 5, are checked on
their own because they fail, and the configuration with three-flit packets
takes runs 0 to 7.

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
6    2         Starved             Paced      Escape behind a VC refused
                                              for credit every time
7    4         Returning           Paced      A waiter beside a holder
                                              that keeps the column
8    0         Returning           Paced      A refused VC that defers
                                              and is woken
9    1         Returning           Free       Back-to-back runs to one
                                              column
10   1         Starved             Free       The same, minimal starved
11   3         Returning           Free       Both tiles alternating
                                              columns
12   3         Starved             Free       The same, minimal starved
13   5         Returning           Free       A run that shares its credit
14   5         Starved             Free       The same, minimal starved
15   5         Starved             Paced      Escape behind a starved VC,
                                              with a holder
16   5         Returning           Paced      A waiter beside a VC that
                                              is deferred again and again
===  ========  ==================  =========  ============================

1.3 Switch model
----------------

``switch_cycle.py`` runs the eight grant stages and the eight column slices of
the block cycle by cycle, with the registers of section 1.2 at the block's
sizes: eight ports a column, four VCs, ``CREDIT_INIT`` 8, ``COLUMN_DEPTH`` 8,
ages in steps of 16 cycles that saturate at 15, and the tight ages, turn,
reservation age and passes of the top microarchitecture. Its timing is that
of the top microarchitecture, section 1, so a lone packet of one, two or
three flits has its header on ``col_*`` in cycle 10, 11 or 12.

Each tile is reduced to its link, its split choice and the counts of its
branch queue. The link carries one flit a cycle into the three slots of its
VC. A header slot is freed three cycles after the choice of its packet's
last split, and a payload slot as the last branch sends its flit, which
leaves the 7 idle cycles per packet of back-to-back three-flit broadcasts on
one VC that the tile microarchitecture states. A packet is loaded once its
header is in the link register and split once its tail is. The split choice
keeps the rule of the tile microarchitecture, section 5, with the shared
entries, the own entry of each escape VC, at most two ungranted requests per
VC and the grant mark. ``--second-request four`` gives the tile of release
1.0, which raised up to four, and ``--second-request alone`` the change of
the tile under way, in which a minimal VC at ``BRANCH_DEPTH`` 5 raises its
second request only while it is alone. ``--arbitration round_robin`` gives
the top of release 1.0.

A wait is counted as the block bench counts it (Brezice-MCR verification
plan, section 2.10), from the first cycle in which the request is the oldest
ungranted one of its tile and VC with credit and room to the decision that
grants it, less the cycles in which its credit count does not cover it.

The scenarios are given in the table below. Those named ``fault_*``,
``trickle_long``, ``slow_column`` and ``vc_withheld`` are the directed cases
of the block bench (Brezice-MCR verification plan, section 2.11), with the
bench's windows and pass figures.

======================  ======================================================
Scenario                Traffic
======================  ======================================================
``lockstep``            Three-flit broadcasts on VCs 0 and 1, each tile's
                        route table rotated by 8 groups a tile, every tile
                        starting in one cycle
``late``                The same with tile 7 one cycle late
``offsets``             The same with start offsets of 0 to 383 cycles,
                        seeds 1 to 16
``starved0``,           Three-flit packets to seven ports of the tile's own
``starved2``            column on three VCs, beside VC 0 or VC 2 whose
                        credits never come back
``trickle_credit``      Tile 0's three-flit and seven tiles' one-flit packets
                        on port 0 of column 0, with one return in 4 cycles
``trickle_room``        The same on ports 1 to 7 of column 0, with
                        ``col_ready`` high one cycle in 4
``fault_lockstep``      Three-flit broadcasts on VCs 2 and 3 with the reset
                        route tables, every tile starting in one cycle, run
                        once in each of the 16 phases of the age step
``fault_late``          The same on VCs 3 and 0 with tile 7 one cycle late
``fault_offsets``       The same with start offsets and a pair of VCs drawn
                        from seeds 1 to 16
``trickle_long``        Tile 2's three-flit and tile 5's one-flit packets to
                        port 10 on VC 1, with one return in 50 and in 30
                        cycles
``slow_column``         Tile 2's three-flit packets and seven tiles'
                        one-flit packets on column 3 with ``col_ready`` high
                        one cycle in 20, and on column 5, one cycle in 50,
                        with three one-flit tiles
``vc_withheld``         Three-flit broadcasts on VC 1 alone, and beside four
                        on VC 0 or VC 2 whose credits never come back
``vc_withheld_depth5``  The same at ``BRANCH_DEPTH`` 5, with the tile's rule
                        and with the change under way, reported only
======================  ======================================================

1.4 Sizes
---------

The Murphi models run at the smallest sizes at which requests collide on
credit, room and the busy column. Their sizes against the block's are given
in the table below. The switch model runs at the block's sizes.

=========================  =====  =============  ===========
Item                       Block  Message model  Cycle model
=========================  =====  =============  ===========
Tiles                      8      2              2
Columns, ports each        8, 8   2, 1           2, 1
VCs (minimal, escape)      2, 2   1, 1           1, 1
Packet length              1-3    1-2            1-2, 1-3
Link slots per VC          3      2              none
``CREDIT_INIT``            8      3              3
``COLUMN_DEPTH``           8      4              4, 5
``BRANCH_DEPTH``           8      2              4
Requests per VC            4      2              3
Ungranted requests per VC  2      2              2
Offers in flight per VC    3      3              3
Route queue entries        8      2              6
Turn, grants               2      none           2
=========================  =====  =============  ===========

The constants of the slice arbitration are derived in section 1.5. The
message model's packets fill every link slot of their VC, as a three-flit
packet does in the block.

1.5 Scaled arbitration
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
Reservation age             8 steps         2 steps          3 steps
Passes over the turn        3               3                3
Offer wait                  15 + 3 = 18     6 + 3 = 9        9 + 3 = 12
Wait bound                  195             9 + 28 + 1 = 38  12 + 40 + 1 = 53
==========================  ==============  ===============  ===============

The block's offer period counts a tile's own offer, its three other VCs and
one pass of the column preference, and the model's counts its own offer,
its other VC and one pass. Both keep one pass, as the derivation of the top
microarchitecture does, although three are allowed while the tile's offers
are granted. The derivation then carries over step by step with 4 in place
of 16. A waiter's age at its grant stays within the model's limit for one
and for two waiters, at 4 x 2 + 4 + 4 + 10 = 26 and 1 + 4 + 20 = 25 cycles
with two-flit packets and 4 x 3 + 4 + 6 + 15 = 37 and 1 + 6 + 30 = 37 cycles
with three-flit packets.

Each age saturates at the one-waiter threshold, the largest age that the
tight condition reads at two tiles. The block's reservation age of 8 steps
is its one-waiter threshold too, so a held tile reserves its VC at the
saturated age. Rule 2 takes the older of two waiters, so the slice also
keeps which of two waiting tiles is a step ahead, and the choice is the one
that full ages give. The tick counts only while a tile waits at the slice
and rests at 0 otherwise, so the first waiter's first step comes a full step
after its refusal, the latest that the block allows. The offers seen in a
step are kept only for waiting tiles, the only ones whose waiter mark they
decide.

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
                              wait bound of section 1.5 of a cycle in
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
model's constants (section 1.5). The oldest ungranted request of a VC stays
at the head of its queue until the result of its grant arrives, so the check
counts the queue entry behind the grants still on their way. A wait starts
in a cycle in which the count of the request's port and VC, with the return
of that cycle, covers its length and ``used`` leaves room for it, and ends
with the decision that grants it. Room that another grant takes in the
meantime does not end the wait, because the tight rule and the lock hold
room back for the oldest waiter. Credit that another request takes does end
it, and a new wait starts once credit and room cover the request again,
because section 3.7 states no bound for a packet whose credit other tiles
take as it comes back. A starved VC waits for ever, and so does any request
at a free receiver that holds its flits back, so the bound is checked only
for the VCs that are not starved and only in paced runs.

3 Runs
======

3.1 Murphi models
-----------------

The Murphi models were run with rumur 2025.02.02, the Debian package, its C
compiled with ``cc -O2 -mcx16``, on three threads (``make model
MODEL_THREADS=3``). The results are given in the table below. Each part of
the cycle model is a copy of ``switch_pipeline.m`` that ``make model`` writes
with its runs and sizes.

================================  ===========  =========  ====  ===========  =====  ==================
Check                             Runs         States     Bits  Rules fired  Time   Result
================================  ===========  =========  ====  ===========  =====  ==================
credit_messages                   All          1,329,207  592   6,178,121    31 s   No error found
switch_pipeline                   0 to 8       3,655,461  902   10,020,026   322 s  No error found
switch_pipeline_columns           9 to 12      2,739,792  902   11,763,195   306 s  No error found
switch_pipeline_long              1 to 3       3,371,835  948   10,205,797   273 s  No error found
switch_pipeline_long_holder       4 and 5      2,224,151  948   6,783,739    205 s  No error found
switch_pipeline_long_paced        6 and 7      2,732,994  948   6,185,337    225 s  No error found
switch_pipeline_reserve           13 to 16     1,956,947  902   4,127,110    135 s  Wait bound, run 15,
                                                                                    row 18
switch_pipeline_long_reserve      0            1,901,482  948   6,778,744    206 s  No error found
switch_pipeline_reserve_progress  13 to 16     5,149,164  902   11,021,928   400 s  No error found
================================  ===========  =========  ====  ===========  =====  ==================

The table gives run M3, ``make model MODEL_THREADS=3`` on the rules of
commit b285d64, which failed on the wait bound of run 15 alone. The check
``switch_pipeline_reserve_progress`` runs 13 to 16 with the wait bound taken
out and the progress watchdog kept.
The fault check ``switch_pipeline_lapse`` of ``make model-fault`` brings
back the earlier rule, under which the reservation lapsed when its owner
had a VC pending, and the same runs then stop with no progress (section 7). How many states a failing check visits
depends on the order of its threads.

The states of each run under the rules of commit 999bfd9, from runs of one
run at a time on one thread, are given in the table below. A run that fails
stops at its first error, so its states are those visited before it. They
were not run one at a time again for the current rules.

===  =====================  =====================
Run  Two-flit               Three-flit
===  =====================  =====================
0    693,039                Deadlock, row 16
1    25,221                 44,560
2    324,011                2,647,637
3    74,178                 308,860
4    596,546                2,158,440
5    10,737                 35,554
6    165,262                592,963
7    686,358                2,113,694
8    1,021,960              Not run
9    1,083,997              Not run
10   555,236                Not run
11   982,087                Not run
12   84,238                 Not run
13   754,369, deadlock      1,206,523, deadlock
14   422,274, deadlock      519,669, deadlock
15   679,704, deadlock      508,473, deadlock
16   884,888, deadlock      1,179,937, deadlock
===  =====================  =====================

With the arbitration of commit d3cb01e and up to three ungranted requests a
VC, runs 0 to 12 had 4,896,954 states with two-flit packets. The registers
added to the slice and the grant stage account for the growth, and the
tile's limit of two ungranted requests a VC takes some of it back.

3.2 Switch model
----------------

The switch model's figures for the directed cases of the block bench are
given in the table below, beside the bench's figures of run K2 (Brezice-MCR
verification plan, section 2.11, and the record of the arbitration runs),
in flits per 1,000 cycles of the slowest tile, packets delivered in 20,000
cycles, or per mille of a VC's rate alone. ``make cycle-model`` took 1 min
54 s on four processes.

=================================  =====================  =====================
Case (pass figure)                 Block bench            Switch model
=================================  =====================  =====================
Lock-step on VCs 2 and 3 (990)     990 from starts 1 and  990 in 3 of the 16
                                   15, 982 from starts 0  phases of the start,
                                   and 2                  982 in 11, 974 in 2
Tile 7 a cycle late, VCs 3 and 0   974                    974 to 990 over the
(900)                                                     16 phases
Start offsets, 16 draws (900)      974 or more            974 to 990, mean 982
Trickled credit, one return in 50  80 packets             80 packets
(40)
Trickled credit, one return in 30  96 packets             96 packets
Slow column, one cycle in 20 (20)  63 packets             62 packets
Slow column, one cycle in 50 (8)   49 packets             44 packets
VC 1 beside a starved VC 0 (950)   999                    998
VC 1 beside a starved VC 2 (950)   998                    992
=================================  =====================  =====================

The model and the bench agree within a few flits where their traffic is the
same. The draws of start offsets differ, because the two draw them from
different generators, and the phase of a bench start against the slices'
steps of 16 cycles is not known, so the lock-step figures are compared as
sets. Both settle at 982 from some starts, one three-flit branch in 375
cycles short of 990, and the model also at 974 from two of its phases. The
slow column with one cycle in 50 is 5 packets short of the bench, with 266
one-flit packets against 252, so the model grants a few more freed places
to the one-flit tiles.

A first version of the model loaded a packet only once its tail had
arrived, and gave 870 per mille beside a starved VC 0. In the block a
packet's header is loaded when its header slot frees, before its tail
arrives, so the grants of the packet before set the VC's grant mark before
its first split, and the second request goes out at once. With the header
loaded early the model gives 998, as the bench does.

The longest waits, counted as the bench counts them, are 161 cycles in
``fault_lockstep``, 152 in ``fault_late`` and 144 in ``fault_offsets``,
against the bench's 137, 153 and 137 at most. The other scenarios give 150
for ``offsets`` and 12 or less for ``lockstep`` and ``late``. In
``trickle_room`` the three-flit packet of tile 0 waits 215 cycles from a
cycle in which its credit and room covered it, past the limit of 200 cycles
of the interface specification, section 6.2. The bench counts that packet
apart and states no bound for it (top microarchitecture, section 3.7).

At ``BRANCH_DEPTH`` 5, ``vc_withheld_depth5`` gives VC 1 380 per mille of
its rate alone beside a starved VC 0 and 863 beside a starved VC 2 with the
tile's rule. VC 0 is granted after it loads its first packet and then holds
two entries, which leaves VC 1 one shared entry. With the change under way,
in which a minimal VC at that depth raises a second request only while it
is alone, VC 1 keeps 383 and 358 per mille. VC 1 is then never alone beside
a VC that holds a packet, so it has one ungranted request at a time and
runs at about half its rate. The tile bench's ``vc_withheld`` case at depth
5 gives 1000, because its held VC is never granted and keeps one entry, and
its ``vc_withheld_after_grant`` case, in which the held VC is granted first,
gives 512 for VC 1 beside VC 0 (Brezice-MCR verification plan, section
2.11). The change under way therefore does not keep a lone busy minimal VC
at its rate in the model, at depth 5, beside a VC that holds a packet.

4 What the models leave out
===========================

The following are not in the Murphi models and are left to the switch model
and the testbenches:

* more than two tiles, two columns, one port per column and one VC of each
  kind, and three-flit packets in the message model.
* more than two waiters at one column, so the tight ages for three to eight
  waiters are not checked.
* the next-column preference of the grant stage, which with two columns is
  the preference for the other column and changes no choice, and passes that
  a third or fourth VC would give.
* packets of more than one branch in the cycle model, so a VC's grant mark
  never allows a second ungranted request there, and the second is raised
  only by a VC that is alone.
* the tile's split engine, header rewrite, SEC-DED, error drops and the ring.
  The cycle model takes the tile's requests from a script, so the tile's
  latency from link to request is not checked. The message model checks only
  that splitting a packet after its tail cannot deadlock the link.
* resets. Both models start from the state after a reset of the block and its
  neighbours.
* the cycle timing of the tile and of the link in the message model, and the
  link and the tile's buffer slots in the cycle model.
* throughput. The Murphi models show only that traffic drains, and the
  switch model gives the rates.
* the buffer's pointers and clock gates. Both models keep the buffer shifted
  so that place 0 is the oldest, which stands for a write pointer that
  advances with every arriving flit and a read pointer that advances with
  every flit that the output register takes. A tag stands for the port and VC
  of the RTL, and also holds the tile, which only the checks read.
* the route queue bound. Scripts of three requests per VC never fill the
  cycle model's six entries, so the eight entries of the block are argued
  from ``BRANCH_DEPTH`` plus the two registers between the tile and the
  column, not checked.
* the port of a record of a refusal for credit and of the reservation. With
  one port per column, each holds only its VC.
* the saturation of the ages at 15 steps, and a tick that runs while no tile
  waits (section 1.5).
* waits at free receivers and waits of a starved VC (section 2).
* the lock of a waiter refused for room. No run of the cycle model forms
  one (section 7), so the lock is modelled but not checked.
* the starvation that the reservation is meant to end. A wait ends when
  another tile takes the credit (section 2), so the cycle model shows the
  reservation's deadlock but not its gain.

The message model takes the offer and the slice's decision in one step. It
lets an eligible offer be refused when another tile has an eligible offer for
the same column waiting, or when a packet granted to the column has not yet
arrived, which covers every cycle in which the column is busy, and so every
choice that rules 1 to 4 can make. It has no column output register, so a
place is freed when its flit is taken. It has no deferral, wake, reservation
or column preference, and a VC that the cycle model would defer is offered
again in it.

The switch model reduces each tile to the timing of its link, split choice
and branch queue, and has no buffer data, tags, SEC-DED or ring. It counts
a VC as active, for the second request's rule, while it has a pending
bitmap, a waiting header or an entry, and takes a header as waiting only
once every flit of its packet has a slot. Its tick of the age steps runs
from its first cycle, so the phase of a start against the steps is set by
the start cycle alone.

The configuration with three-flit packets leaves out runs 8 to 12 to stay
within the time of ``make model``. Their scenarios run with two-flit packets,
and the wait bound with three-flit packets is checked in runs 6 and 7.

5 Modelling decisions
=====================

Where the microarchitecture left a choice open, the models take the
following. Where it and the RTL differ, the cycle models follow the RTL.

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
  grant once the column is tight. The column of the last grant is 0.
* The waiting marks, the ages, the pending marks and the records are read
  from the state at the start of the cycle, like eligibility. ``tight``,
  ``oldest``, ``strict``, the lock and the reservation are formed from the
  state at the start of the cycle before. ``oldest`` and ``strict`` are kept
  only while the column is tight, the only cycles in which they are read.
* ``defer`` goes with a refusal whose count, with the return of that cycle,
  does not cover the offer's length, and with the refusal of another tile's
  offer to the reserved VC. A refused follower gets neither and writes no
  record, as the top microarchitecture, section 2.3, states.
* A second refusal for credit while a record stands, and is not cleared in
  that cycle, sets the any bit whatever its VC, as the RTL does. Section 3.6
  of the top microarchitecture sets it only for another port and VC. The two
  differ only when one VC is refused twice for credit while its record
  stands, which its refused followers cannot do.
* The column of a tile's last grant, for the preference of its grant stage,
  is that of the offer whose grant last arrived as a result, and is read
  from the cycle after the result.
* A record written by a decision in cycle d is cleared only by a return
  applied from cycle d + 1, because the return of cycle d is already in that
  decision's count. ``wake`` then passes through the slice's register and
  the grant stage's register, as ``defer`` does with the result, and clears
  the deferral at the end of the cycle in which the grant stage holds it, so
  the VC offers from the cycle after. A wake wins over a refusal with
  ``defer`` in the same cycle.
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
* The result of an offer is applied before the offer of its cycle is chosen,
  and a refusal stops its VC in that cycle.

The message model also orders a grant stage's pop before its tile takes the
grant, which the block gets from the timing above.

No rule of the scheduled column writes failed. The credit reservation of
commit 999bfd9 deadlocked (row 16 of the counterexample table) and was
changed in commit 527ccfd. The reservation still lets a request wait past
the bound in run 15 (row 18), as the top microarchitecture states for the
packets behind a reserved port and VC. Every other rule of the grant stage,
the column slice and the tile was run as the top microarchitecture, the
tile microarchitecture and the interface specification state it, and
passed without a change.

6 Counterexamples
=================

Four rules of the microarchitecture failed. One failed when the models were
first written and was changed (row 1). The waiter rule of the arbitration
after release 1.0 failed (row 9) and was changed in commit a433c72. The
credit reservation of commit 0e4e6ed deadlocked (row 16) and was changed in
commit 527ccfd. The holder's turn for pending VCs of commit 999bfd9 let a
waiter wait past the bound once the reservation was taken out (row 17), and
the reservation lets a request wait past it (row 18), which is still in
the RTL. The
other counterexamples come from rules broken on purpose, or read in a way
that the microarchitecture must rule out, to show that the models catch a
fault. Rows 9 and 14 came from the model before commit a433c72. Each row of
the table below gives the failing case and its fix, and names the block
bench test that covers it.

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
9    Cycle, rule of    1. Run 16, on the model before commit         A waiter is a waiting tile    None yet
     the slice: a      a433c72. Tile 1's one-flit escape requests    that has offered at the
     tile with a       for column 0 are granted in cycles 4 to 6,    column in the current or the
     record of a       so tile 1 holds column 0 and the escape       previous step (commit
     refusal for       count is 0. 2. In cycle 13 tile 0's 2-flit    a433c72). Run 16 now stops
     credit is no      escape offer is refused for credit, which     on row 16 first.
     waiter            writes tile 0's record. Its 2-flit minimal
                       head has credit and room, and its wait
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
10   Cycle, broken on  1. Run 7. Tile 1 raises one-flit minimal      When the column is tight,     None yet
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
                       credits at the slice. Caught by the
                       watchdog.
13   Cycle, broken on  1. Run 6, minimal downstream starved. Tile    A refusal without credit      None yet
     purpose: a        0's minimal head is refused for credit and    defers its VC and writes its
     refusal without   marks tile 0 waiting, with no record, so      tile's record, and a held
     credit does not   tile 0 is not held. 2. Its age reaches 2      tile does not keep a tight
     defer             steps, so the column is tight with tile 0 as  column idle.
                       its oldest waiter, whose offer never has
                       credit. 3. Rule 2 grants nothing while
                       ``strict`` is set, and tile 1's escape
                       request waits. Caught by the watchdog.
14   Cycle, broken on  1. Run 3 on the model before commit           A tile with a valid record    None yet
     purpose: a tile   a433c72, minimal downstream starved. Tile     is no waiter, and in the
     with a record     0's minimal VC is refused for credit at       later rules a held tile does
     counts as a       column 1, and its age reaches 2 steps. 2.     not keep a tight column
     waiter            The column is tight, and tile 0 is its        idle.
                       oldest waiter but makes no offer. 3. Rule 2
                       refuses tile 1's escape offers for ever.
                       Caught by the watchdog.
15   Cycle, broken on  1. Run 3, minimal downstream starved. Tile    A record that stands when     None yet
     purpose: no any   1's 2-flit escape packet and tile 0's first   another refusal for credit
     bit               2-flit minimal packet are granted at column   writes it sets its any bit,
                       1. 2. Tile 0's 2-flit escape offer is         and any return then wakes
                       refused for credit, and then its second       the tile.
                       minimal offer, which writes the record over
                       with the minimal VC. 3. The escape credits
                       come back but wake nobody, and tile 0's
                       escape VC stays deferred with 3 credits.
                       Caught by the watchdog.
16   Cycle, rule of    1. Run 14, minimal downstream starved. Tile   The owner keeps the           ``hot_spot``,
     the slice: the    1's one-flit escape requests for column 0     reservation until it is       ``stopped_column``
     reservation       take the escape credits, and tile 0's 2-flit  granted on the reserved VC,
     passes to a       escape offer and then tile 1's are refused    and an owner refused with
     deferred tile     for credit, both deferred with records.       the credit is locked (commit
     with every        2. In cycle 16 tile 0, held for 2 steps,      527ccfd). Runs 13 to 16
     credit home       takes the reservation. Tile 1's next offer    make progress with the wait
                       is refused by it, with ``defer``, in cycle    bound off, and run 0 with
                       20, and the returns of cycles 20 and 21       three-flit packets passes.
                       bring the count to 3, every credit home.
                       3. Tile 0's offer, decided in cycle 24 with
                       3 credits, is refused, because tile 1 is now
                       the oldest waiter and ``strict`` is set. Its
                       VC is pending, so it loses the reservation,
                       and tile 1, held and 2 steps old, takes it
                       in cycle 26. 4. Tile 0's next offer is
                       refused by tile 1's reservation, with
                       ``defer``, in cycle 28. Both escape VCs are
                       deferred, no flit is downstream, and no
                       return will wake either. Caught by the
                       watchdog. Run 0 with three-flit packets
                       reaches the same state on the minimal VC
                       of column 0, where one packet needs every
                       credit.
17   Cycle, rule of    1. Run 16 with the reservation taken out      None yet                      None yet
     the slice: the    (``RESERVE_CREDIT`` false). Tile 1 holds
     holder's turn     column 0 with one-flit escape packets, and
     for pending VCs   the paced receiver fills the buffer. 2.
                       The column is tight with tile 0 as its
                       oldest waiter. Tile 1's offers are refused
                       for room in the cycles in which tile 0 does
                       not offer, which makes its VC pending. 3. In
                       the cycles in which tile 0 offers its 2-flit
                       minimal head, room is there and tile 1, the
                       holder with a pending VC, wins by rule 1.
                       Tile 0 is never refused for room alone, so
                       it is never locked, and in cycle 61 its
                       request has waited past 38 cycles.
18   Cycle, rule of    1. Run 15, minimal downstream starved,        None. The top                 ``starved`` and
     the slice: a      paced receivers. Tile 0's 2-flit escape       microarchitecture,            ``reset_core`` over many
     request waits     offer is refused for credit while tile 1's    section 3.7, counts this      seeds (``make bench-sweep``)
     behind the        one-flit escape requests take the credits,    wait against the limit.
     reservation       and tile 0, held for 2 steps, reserves the
                       escape VC. 2. Tile 1's next offers are
                       refused by the reservation, with ``defer``,
                       while the escape count rises to 3 for tile
                       0, and its request counts as waiting with
                       credit from then on. 3. Tile 0 is granted,
                       the reservation passes to tile 1, whose VC
                       is deferred, and no return comes to wake it
                       for 20 cycles. In cycle 81 its request has
                       waited past 38 cycles.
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
and the deferral run on the one run that shows their fault. A holder with
two ungranted requests cannot offer in every cycle at the model's timing, so
without the tight rule, or with a holder's turn that never ends, run 7 still
keeps the wait bound with the tile's rule. Those two checks therefore run
the tile with three ungranted requests per VC, as a tile with several VCs on
one column can offer. With three and every rule in place, run 7 passes in
794,248 states. The broken rules and their results on the rules of commit
527ccfd, on three threads (run M2), are given in the table below.

======================  ====================================  =======================  =========  =====
Model                   Broken rule                           Error reported           States     Time
======================  ====================================  =======================  =========  =====
credit_messages         Grant without the room check          column buffer overflow   15,001     1 s
                        (``CHECK_ROOM`` false)
switch_pipeline         Grant while the column is busy        two tiles write one      15,796     1 s
                        (``CHECK_BUSY`` false)                column in one cycle
switch_pipeline, run 7  No tight rule (``TIGHT_RULE``         request not granted      540,954    46 s
                        false), three requests, row 10        within the wait bound
switch_pipeline, run 7  A holder keeps a tight column past    request not granted      563,991    45 s
                        its turn (``HOLDER_TURNS`` false),    within the wait bound
                        three requests, row 11
switch_pipeline, run 0  No wake (``SEND_WAKE`` false),        no progress with every   97,944     9 s
                        row 12                                neighbour ready
switch_pipeline, run 6  A refusal without credit does not     no progress with every   36,741     2 s
                        defer (``DEFER_REFUSALS`` false),     neighbour ready
                        row 13
switch_pipeline, run 3  A record written over with no any     no progress with every   29,416     2 s
                        bit, row 15                           neighbour ready
switch_pipeline, runs   The reservation lapses when its       no progress with every   1,465,975  111 s
13 to 16, no bound      owner has a VC pending, row 16        neighbour ready
======================  ====================================  =======================  =========  =====

``make model-fault`` took about 4 minutes with the compilations, beside
other runs. On several threads the states visited before an error vary from
one run to the next.

The other rows of the counterexample table came from variants made with sed
on a copy of each model, run one run at a time on one thread. Those of the
cycle model were run again on its present rules, and are given in the table
below. Rows 3 and 7 stand as they were found, because the message model has
not changed, and row 8 as it was found on the cycle model before the rules
of section 1.2.

===  ======================  =====================================  ================================  =======  ====
Row  Model                   Edit                                   Error reported                    States   Time
===  ======================  =====================================  ================================  =======  ====
4    switch_pipeline, run    ``follower_refused`` returns false     route does not match the branch   170,085  40 s
     10
6    switch_pipeline, run 0  ``PACE_OFFERS`` false                  granted windows of one tile       486      <1 s
                                                                    overlap
14   switch_pipeline, run 3  ``is_waiter`` returns the waiting      None                              73,739   16 s
                             mark alone
===  ======================  =====================================  ================================  =======  ====

Row 1 is no longer reached. A VC has a follower in flight only while it is
alone, and with ``RETRY_FROM_HEAD`` false runs 9, 10 and 12 have the same
states as the model, while runs 3 and 6, where the retry is reached, report
no error in 74,385 and 165,511 states. Row 14 is no longer reached either,
because a tile whose only VC for the column is deferred is held, and a
tight column whose oldest waiters are all held goes on to rules 3 and 4.

Three more edits of the cycle model were run to see that the room, the credit
and the window checks are reached. Without the room term of ``eligible`` it
reports "column buffer overflow" in runs 11 and 12 after 1,405 states, and
nothing in runs 0 and 2, where credit alone keeps the flits of a column
within its places. Without the credit term of ``offered_ok`` it reports "credit count
below zero" in run 0 after 187 states, and with ``ARRIVAL_DELAY`` at 4
"flit outside its granted window" in run 0 after 524 states.

Copies with one of the later rules taken out show how far each is reached.
With ``LOCK_ROOM``
false, runs 6, 7 and 8 have the same states as with the lock (165,262,
686,358 and 1,021,960), so no run of the model forms a lock. With
``PASS_VCS`` false, runs 2 and 3 have 323,198 and 73,840 states against
324,011 and 74,178, so VCs are passed over, and no error follows without
it. With ``RESERVE_CREDIT`` false, run 14 passes in 370,732 states, and run
16 fails the wait bound after 1,191,990 states, as row 17 describes. A trial
in which a tile that takes the reservation is woken at once failed runs 14
and 15 with no progress, so that change alone does not mend row 16.
