..
   ===========================================================================
   design_review.rst  Failing cases found in the plan and their fixes
   ===========================================================================

===========================
Brezice-MCR design review
===========================

The plan of Brezice-MCR was reviewed before design work by working concrete
cases through it and recomputing its budgets, and only faults shown by a
failing case were kept. Rows 1 to 13 come from the first review of the plan
and rows S1 to S6 from a second review of the revised plan. Every fix is in
the design as the Brezice-MCR specification and the Brezice-MCR interface
specification give it.

The removal of ``branch_ready`` from the tile, with the column's buffer room
reserved at grant, changed the architecture after the first review. Rows 6
and S2 cover that change. Row S7 covers the north channel that the column
buffers then needed, found in the block's first trial floorplan. Row S8
covers the scheduled column writes that replaced the two-segment column
buffer after the top's first trial synthesis, and rows S9 to S13 come from
a review of that change. Row S14 covers the move of the column buffers'
slots into the tiles after the block's first layouts did not route, and
rows S15 to S19 come from a review of that change. Rows S20 to S22 come
from the block's layouts and sign-off runs (run records of the block
layout to GDS and sign-off). Rows 14 to 18 come from a review of the plan
for the top's switch in a third of M6, which was tried in runs P23 to P25
and not adopted (Brezice-MCR specification, section 11.5). Rows 19 to 23
come from a review of the plan for the switch's arbitration that answers
rows S9 and S10, and rows 24 and 25 from the trial layouts of that
arbitration.

In the last column, "tile" and "block" name runs of the tile and block
testbenches, and "model" names a protocol model run by ``make model``. The
failing cases, their severity, their fixes and their coverage are given in
the table below.

====  ============================  ========  ============================  ==========================
Row   Failing case                  Severity  Fix                           Covered by
====  ============================  ========  ============================  ==========================
1     Each branch waited for a      Critical  No credit query. The column   Tile and block
      credit query, a request and             slice checks and reserves     ``virus`` (at least 990
      a registered grant, 7 to 9              credit at grant, the tile     flits per 1,000 cycles),
      cycles, so a 64-port                    requests every VC at once,    tile ``broadcast``
      broadcast of three-flit                 and the holder's next grant   (exactly 3k cycles),
      packets sent only 333 to                is chained behind its tail.   model
      520 flits per 1,000 cycles.                                           ``switch_pipeline``
2     Counting the plan's           Critical  Pending bitmap loaded from    Tile and block
      registers, a header's first             the link register, request    ``latency`` (at most 12
      branch left the tile in                 raised from the split         cycles)
      cycle 13 and the block in               result beside the rewrite,
      cycles 15 to 19, over the               no top register on the
      limit of 12.                            links. Planned 8 cycles at
                                              the tile and 10 at the
                                              block, later L + 7 and
                                              L + 9 for L flits (row
                                              S8).
3     A tile replaced an            Critical  Requests are never            Block ``contention``,
      ungranted request (port 21,             withdrawn. Each carries a     model
      VC 0) by an escape one                  tag per VC, each grant        ``credit_messages``
      (port 45, VC 2). The late               names its VC, a tile gets
      grant sent the escape                   at most one grant a cycle,
      packet to the wrong column,             and it sends every branch
      or left the column waiting              it is granted.
      for a tail.
4     Two tiles were granted the    Major     A slice grants only when the  Block ``starved``, model
      same port and VC with 3                 count, with that cycle's      ``credit_messages``
      credits left, and the 4-bit             return, covers the whole
      count wrapped from 0 to 13.             length, and takes it at
                                              once.
5     A payload read and the next   Major     Each VC counts its owed       Tile ``short`` and
      header read freed two slots             credits and returns one a     ``errors``, block
      of VC 0 in one cycle, one               cycle.                        ``mixed``
      credit was returned, and
      VC 0 stopped after three
      such cycles.
6     With ``col_ready``            Critical  ``col_ready`` enables the     Block ``backpressure``
      registered before use, a                column output register
      flit shown while the                    without a register. The
      receiver held ready low was             skid buffer first planned
      lost, and one shown as                  is replaced by the reserved
      ready returned went out                 column buffer (rows S2 and
                                              S8).
      twice.
7     The scan flop's D pin keeps   Major     Functional ports keep their   ``signoff run --early``
      its setup arc in shift, so              budgets in the shift mode,    at both levels in both
      with budgets in one mode                and scan ports get a false    modes, in CI
      only, about 1,100 link and              path with a written reason
      credit endpoints in shift               in the functional mode.
      and the scan inputs in func
      were unconstrained.
8     A gated group's enable was    Major     The clock gate wrapper ORs    Four-state reset
      0 in reset, so its clock                the enable with its domain's  simulation, tile and
      stayed off and the credit               reset.                        block ``reset_core``
      counts and route table
      never took their
      synchronous reset values.
9     A link sender in the same     Major     The sender starts from zero   Tile and block
      reset spent its credits                 and the tile returns three    ``reset_core``,
      while the tile was still in             credits per VC after its      ``reset_ring``,
      reset, and the flits were               reset. A ring node answers    ``reset_both`` and
      lost. A ring command to a               "not ready" in core reset     ``ring``
      tile in core reset was                  and "busy" during a
      answered late and taken for             handshake, and frames carry
      the next command's answer.              a sequence bit.
10    A double-bit error in a       Major     Destinations come from the    Tile ``errors``
      stored header decoded to an             link register (now kept per
      empty bitmap, so no branch              slot, row S1), where the
      freed its slots and the VC              CRC and empty-bitmap checks
      hung. Other bit pairs added             are made. A header with an
      poisoned branches to groups             uncorrectable error still
      never addressed.                        sends every branch, each
                                              poisoned.
11    About 1,450 horizontal top    Major     Credit queries removed, tile  Global route of the block
      wires crossed the middle of             scan chains taken to the      with zero overflow, its
      the block against about                 nearest die edge, nothing     congestion map in
      1,270 M4 and M6 tracks in               else run along the channel.   ``runs/``
      the central channel and the             The recount is still 107% of
      two M6 bands.                           the tracks (Brezice-MCR
                                              specification, section
                                              11.4), so the route decides.
12    The M6 band, a third of the   Major     Three full-width VDD and VSS  Tile sign-off ``ir``,
      tile's height and fed                   strap pairs 9 um apart in     the per-placement IR
      through M5 from one side,               the band, as tile pins, the   report
      dropped about 33 mV, six                band 0.4 um deeper, and M8
      times the tile's share.                 straps over the central
                                              channel.
13    With two or three branch      Major     ``BRANCH_DEPTH`` of 5 to 8,   Tile ``virus`` and
      queue entries, one kept for             default 6, derived from the   ``broadcast``, block
      escape, the grant loop left             grant loop with one entry     ``virus``
      the output idle, near 333               for each escape VC (row S6).
      flits per 1,000 cycles.
S1    A second short packet on a    Critical  The bitmap is stored per      Tile ``short`` and
      VC overwrote the first one's            slot, and each VC's pending   ``traffic``
      pending destinations, so                bitmap loads from the next
      the first packet's                      packet's stored bitmap when
      remaining groups were never             it empties, or from the link
      sent.                                   register when the VC is
                                              idle.
S2    A stalled column passed to    Critical  Each slice buffers 8 flits    Block ``backpressure``
      another tile, and the old               (``COLUMN_DEPTH``), a grant   and ``contention``,
      holder's flits still in                 needs credit and buffer room  model
      flight with the new one's               for the whole packet, and     ``switch_pipeline``
      first flits overflowed the              ``branch_ready`` is removed.
      skid buffer.                            The buffer's first two
                                              segments were later
                                              replaced (row S8).
S3    With one outstanding request  Major     A queue of 4 requests per VC  Tile ``broadcast`` and
      per VC, the request to grant            in each grant stage, one      ``virus``, block
      round trip was longer than              request pulse per branch      ``virus``, model
      one three-flit branch, so a             with at most 4 ungranted per  ``switch_pipeline``
      VC could not send a branch              VC, and pipelined follower
      every three cycles.                     offers to one column.
S4    The request must carry the    Major     Header bits 65:64 carry the   Tile ``errors`` and
      packet's length, which the              length (1 to 3) under the     ``short``, block
      tile learned only at the                CRC, and a length of 0 is a   ``mixed``
      tail, after the request was             format error. The payload
      due.                                    wait of a started branch
                                              was later removed (row S8).
S5    The block was reset without   Major     Every link sender and column  Tile and block
      its neighbours, which kept              receiver is reset with        ``reset_core`` and
      their credits and flits in              ``rst_n``, and the benches    ``reset_both``, model
      flight, so credits were                 reset theirs with every core  ``credit_messages``
      lost or counted twice.                  reset.
S6    The two escape VCs shared     Critical  One entry is reserved for     Tile ``escape``
      one reserved branch queue               each escape VC, leaving
      entry, so a branch of one               ``BRANCH_DEPTH`` - 2 for any
      held it while the other                 VC.
      waited, and each could
      block the other for good.
S7    At ``COLUMN_DEPTH`` 8 the     Major     A north channel of at most    Block global placement
      top's cells needed about                12 um holds the column        and global route, with
      9,600 um² before scan and               output buffers and            the channels'
      the clock tree in 12,700 um²            registers under their pins,   utilization in runs/
      of channel rows, 83% full               and the tile height is a
      with scan flops. The tile               multiple of 2.16 um.
      height of 78.1 um also put
      the mirrored row off the
      row grid.
S8    Trial synthesis of the top    Major     A packet is split only after  Block ``virus``,
      gave about 73,000 cells                 its tail has arrived, so a    ``latency``,
      against the bound of                    granted branch never stalls.  ``backpressure`` and
      48,000. Each column buffer              Offers are spaced by their    ``contention``, model
      had two 131-bit write ports,            length and a slice grants     ``switch_pipeline``,
      a write multiplexer on every            nothing for L - 1 cycles      trial synthesis of the
      slot bit and segment                    after a grant, so every       top
      bookkeeping, needed only                arrival is known at grant
      because a granted packet's              and each column buffer is a
      arrival at the column was               FIFO with one writer a
      not known.                              cycle. Latency L + 9 at the
                                              block.
S9    With S8's plain round robin   Major     Holder priority while the     Block run of random start
      a running holder had the                column is not tight, so a     offsets (16 seeds, at
      lowest priority, and a                  tile waits for a run to end   least 900), virus with one
      refused tile retried in the             and then follows it. Waiting  tile 1 cycle late, cycle
      same phase as the holder's              tiles age, and near the wait  model (top
      grants. In a cycle model of             limit the waiters are served  microarchitecture, section
      the block's virus one tile              oldest first in turns of 2    3.7)
      starting 1 cycle late gave              grants (top
      889 flits per 1,000 cycles,             microarchitecture, section
      random start offsets 533 to             3.3). Turns of 8 grants and
      800.                                    oldest-first service were
                                              tried in the cycle model and
                                              failed (section 3.7).
S10   A refused offer reserves the  Major     A VC refused for credit is    Block starved-VC runs with
      tile's output for L cycles,             deferred until the slice      VC 0 and with VC 2
      so one VC starved of credit             wakes its tile on a return    starved, cycle model
      held the other VCs to 3                 to the port and VC (top
      flits in 6 cycles.                      microarchitecture, sections
                                              2.3 and 3.6). A yield of a
                                              fixed time was rejected: at
                                              95% it outlasts the wait
                                              bound.
S11   With the link interleaving    Major     None in the design, because   Tile ``latency`` with the
      two VCs flit by flit, a                 a branch is scheduled only    tail held back
      packet's tail came 4 cycles             once its packet is complete.
      after its header, and its               The latency of L + 9 is
      first branch reached the                specified for a packet whose
      column 14 to 16 cycles after            flits arrive on consecutive
      the header.                             cycles.
S12   Three slots a VC and a split  Minor     None. The idle cycles are     Tile ``broadcast`` and
      after the tail leave one VC             stated in the specification,  ``virus``, block ``virus``
      idle for about 7 cycles                 and traffic on several VCs
      between three-flit packets,             covers them.
      2,183 cycles for 20
      broadcasts against 2,048
      before S8.
S13   Trial synthesis after S8      Major     Ring request queues, a 2-bit  Trial synthesis of the
      gave 56,875 cells, still                credit level per offer,       top, ``size`` in the
      over the bound of 48,000.               column and route-queue        block's sign-off
                                              registers held inverted so
                                              that no inverter row follows
                                              them.
S14   The block's layouts P1 to D1  Major     The slots of column 2k lie    Block layout runs P4 to
      did not route: the column               in tile k and those of        P7 (placement-stage
      FIFOs needed 5,050 um² of               column 2k + 1 in tile k + 4   global route), block
      cells against 4,307 um² of              (column store). The column    ``virus``, tile bench
      north channel rows, and the             merges sit in the central     store checks
      channels' wiring 85% of its             channel over their tiles,
      resource.                               the slices' control in the
                                              north channel, the grant
                                              stages in the vertical
                                              channels, and the tile's M6
                                              band is half its height
                                              (later the whole tile, row
                                              S20).
S15   The read select fans out to   Major     fifo_read and fifo_empty      Tile layout, timing at
      131 bits in the tile and                get 300 ps outside and        the slow corner
      missed 220 ps by 10 ps in               fifo_out 250 ps, leaving
      the first tile layout.                  420 ps inside the tile.
S16   The column merge to the       Major     fifo_in and fifo_write get    Block sign-off slack and
      tile's store pins took about            550 ps outside the tile,      flat timing: the flit
      470 ps from the switch input            which leaves 170 ps for the   paths through the merge
      register against 400 ps.                bypass inside the tile.       stages missed by 9.8 ps
                                                                            (run B2) and 3.1 ps (run
                                                                            B4), and met in run B6
                                                                            (ECO E5) and its flat
                                                                            timing (+3.4 ps)
S17   fifo_out drives about 20 fF   Minor     A load of 20 fF on fifo_out   Tile layout
      of M7 from a lower tile.                in the tile's constraints.
S18   The tile's virus must toggle  Major     The tile bench drives the     Tile ``virus``, tile
      the store as the block does,            store in ``virus`` with one   power and ir in its
      or the tile's IR drop is                write a cycle and inverted    sign-off runs S7 to S9
      optimistic.                             data.                         (7.729 mW, 0.64%)
S19   Tile scan chains hold 589     Minor     None. The count is recorded,  Scan chain report of
      flops of the 600 allowed                and more flops need a change  the tile layout
      with the store's 1,048.                 of the block's scan ports.
S20   The top's horizontal wiring   Major     The tile routes its signals   Tile layout T5, block
      needed about 1,600 tracks               on M2 to M5 and leaves M6 to  runs P9 and later
      at the busiest cut against              the top over the whole tile,
      about 1,600 in the central              between its straps, which
      channel and the half-height             are pins. This departs from
      bands (run P7, overflow                 the requirement that the top
      83,733).                                takes a third of M6.
S21   Each column's input was one   Major     A merge stage over each tile  Block layouts P12 and
      OR of all eight tiles'                  column ORs its two tiles'     P13, block bench (15
      switch input registers, so              flits into the parts from     items) and four-state
      every 131-bit flit bus ran              beyond it, towards the        check after the change
      the block's width to eight              column's home tile column,
      sinks, and detailed routing             placed in bands of the
      left 49,659 to 92,697                   vertical channels
      violations (runs P10 to                 (microarchitecture of the
      P12).                                   top, section 6).
S22   The top's own static drop at  Major     M8 and M9 pairs of 1.8 um     Block sign-off ir, run
      the virus was 4.9% against              every 6 um, and M7 pairs      B6 (1.13% and 1.38%),
      1.6% with M8 and M9 pairs               every 6 um with two narrow    and the drop at each
      only on the bump rows and               pairs in each vertical        placement (1.04% to
      columns (run B2), since a               channel (specification,       1.26% with the tile's
      pair met a bump of its own              section 7.3). Pairs every     own)
      rail only every 96 um.                  quarter of the bump pitch
                                              (run P14) gave 2.6%, and
                                              3.2% with the tiles' own
                                              power (run B5).
14    A detour factor of 1.88,      Major     The factor is taken at the    Specification, section
      taken at the busiest cut,               middle of a tile column,      11.5, table of the
      put every organization at               1.20, and channel M2 is       organizations
      or over the 2,289 tracks, so            counted after the router's
      the count could not tell                layer adjustments.
      them apart.
15    At mid-tile the tile rows     Major     Cut counts at mid-tile and    Cut counts from the
      carried 576 and 520 wires               beside the channels, from     guides of P23 to P25
      against 402 band tracks                 the global route's guides,    (``horizontal_cut.py
      each, so moving only the                for every attempt.            --guides``)
      merge and grant stages
      could not fit the bands.
16    M7 adds no east-west track,   Major     M7 is counted as relief for   Merge and ``fifo_*``
      and a flit path by the                  the vertical channels only,   paths reported at the
      north channel to a store                and no register is added.     global route of P23 to
      misses the 0.42 ns of                                                 P25
      ``fifo_in``.
17    Gathering the switch at the   Major     The block's pins and the      ``fifo_*`` paths at the
      middle moves its pins into              column stores stay in place.  global route of P23 to
      a channel too narrow and                                              P25, block pins
      the stores too far from                                               unchanged
      their slices.
18    The acceptance test at        Major     Overflowing tracks and edges  Records of P23 to P25
      global route could be read              short no more than P20's      with map, cut count and
      either way, and the routed-             (30,733 and 60), WNS and TNS  timing
      wire count cannot read a                no worse than -288.6 ps and
      placed database.                        -141.6 ns, cut counts from
                                              the guides.
19    A wait bound stated per       Major     The bound is per request,     Protocol model's wait
      offer: a VC refused for                 from the head of its queue    property, the bench's
      credit that then yields                 with credit and room to its   longest wait in every run
      makes no offer, so an escape            grant, 195 cycles derived     (goal of 200), directed
      VC whose credit has returned            (top microarchitecture,       case of an escape head
      could wait behind minimal               section 3.7). A deferred VC   beside a minimal VC
      traffic of its own tile                 is woken by the return.       refused every time
      while the bound still held.
20    With one credit returned      Major     A refused tile stays waiting  Bench cases of credit
      every four cycles the                   and ages, and once the        returned one in four
      same-cycle bypass handed                column is tight only the      cycles and ``col_ready``
      each return to a one-flit               oldest waiter is granted, so  high one cycle in four,
      offer and a three-flit                  freed places and, after a     cycle model
      packet never gathered its               wake, returned credits
      credit, and the same with               gather for it.
      the buffer's room at
      ``col_ready`` one cycle in
      four.
21    The starved-VC run returned   Major     Credit returned in the        Block starved-VC runs
      the credit only after the               middle of the window under
      other VCs had drained, the              load, the next grant within
      figure summed three VCs,                200 cycles, 95% for each
      and only a minimal VC was               VC, run with VC 0 and with
      starved.                                escape VC 2 starved.
22    New arbitration state (a      Major     An offer alone at a column    Block latency of a lone
      holder count, a turn, a                 with no waiter is granted at  packet after a holder run,
      retry hold) could outlast               once whatever the state       a turn, a credit refusal
      the idle gap before a lone              (rules 1 and 4 of top         and a core reset
      packet, and its header                  microarchitecture, section
      reached the column in cycle             3.3).
      15 against 12.
23    The wait bound had no         Minor     A ceiling of 200 cycles. A    Goal on the bench's
      number, and a design that               miss of it or of the per-VC   longest wait in the
      starved a VC was not a                  figure fails an attempt.      project's sign-off
      failed attempt.                                                       configuration
24    With the arbitration after    Major     The column output register    Block placement-stage
      release 1.0 a slice placed              and the tags form a unit      route, block bench
      563 um2 of cells against                placed beside the tile's      (twelve runs, figures
      477 um2 in its eighth of the            store in the central          unchanged)
      north channel, and the rest             channel. The slice keeps the
      crowded the merge bands:                pointers and the valid bit.
      129,159 tracks of overflow
      at placement (run P32), and
      the store's output reached
      the register in the north
      channel 511 ps late.
25    With the arbitration after    Major     The output register and tags  Top with the arbitration
      release 1.0 the column                  move into the tile's column   after release 1.0, section
      slices filled their eighths             store, which adds a           12
      of the north channel to                 thirteenth scan chain to
      0.85, and the column output             each tile and renumbers the
      units took the central                  block's scan bits. Slices 0
      channel beside the stores.              and 1 take the west vertical
      Detailed route left 5,128               channel beside tiles 0 and
      violations, 3,639 of them               4, and slices 2 to 7 the
      between the slices' own nets            north channel in sixths
      on M2 and M4 in the north               (specification, sections 5.3
      channel (run P37), so the               and 6.5).
      top did not route.
====  ============================  ========  ============================  ==========================

The state of each row on the built design is given in the table below. A
fixed row names the test or run that covers it on the release run R1
(commit a5086aa, make signoff from a clean checkout), rows 14 to 18 the
trials P23 to P25, rows S9, S10 and 19 to 23 the block bench on the RTL of
the arbitration after release 1.0, and an open row gives its figure and
reason.

====  ========  ===============================================================
Row   State     Covering test or run, or figure and reason
====  ========  ===============================================================
1     Fixed     Block ``virus`` 990 flits per 1,000 cycles with the tiles in
                step, tile ``broadcast`` in exactly 3k cycles (bench of R1)
2     Fixed     Block ``latency`` 12 cycles and tile ``latency`` 10 (bench
                of R1)
3     Fixed     Block ``contention``, model ``credit_messages``
4     Fixed     Block ``starved``
5     Fixed     Tile ``short`` and ``errors``, block ``mixed``
6     Fixed     Block ``backpressure``
7     Fixed     ``signoff run --early`` at both levels in CI, and the
                ``constrained`` and ``sdc`` checks of R1
8     Fixed     Four-state reset check at both levels, tile and block
                ``reset_core``
9     Fixed     Tile and block ``reset_core``, ``reset_ring``, ``reset_both``
                and ``ring``
10    Fixed     Tile ``errors``
11    Fixed     The block routes with no violation (layout P19 with ECO E5,
                ``routing`` of R1), with M6 over the whole tile (row S20)
12    Fixed     The band is not built (row S20). The tile's straps keep its
                own drop at 0.64% and 0.62% (tile sign-off ``ir`` of R1)
13    Fixed     ``BRANCH_DEPTH`` 8 from trial synthesis, tile ``virus`` and
                ``broadcast``
S1    Fixed     Tile ``short`` and ``traffic``
S2    Fixed     Block ``backpressure`` and ``contention``
S3    Fixed     Tile ``broadcast`` and ``virus``, block ``virus``
S4    Fixed     Tile ``errors`` and ``short``, block ``mixed``
S5    Fixed     Tile and block ``reset_core`` and ``reset_both``
S6    Fixed     Tile ``escape``
S7    Fixed     The north channel of 11.88 um holds the slices, and the block
                routes (P19 with E5)
S8    Fixed     Block ``virus``, ``latency``, ``backpressure`` and
                ``contention``
S9    Open      Bench run ``offsets`` (seed 12) on commit 2e1083b: the
                slowest tile gives at least 958 flits per 1,000 cycles in
                each of its sixteen draws, mean 964, and 981 with tile 7 a
                cycle late (release 1.0: 377 to 475). The fault cases of
                ``make bench-faults`` (run K8), with the reset route tables,
                give at least 2,968 flits in every window of 3,000 cycles
                from 4,000 cycles after a common start from 12 of 24 starts
                with senders that finish a packet and 4 of 24 with senders
                that alternate flit by flit, 2,920 to 2,944 from the
                others, 974 with tile 7 late on VCs 3 and 0, and 955 or
                more in sixteen draws of start offsets. Over run seeds 1 to
                24 (``make bench-sweep``, run W4), 22 of 24 ``offsets`` runs
                pass, and two draws give 821 and 418. The block with this
                arbitration signs off (layout P65, run S40).
S10   Open      Bench run ``starved`` on commit 2e1083b: each other VC at
                979 per mille of its rate alone at the worst, with VC 0 and
                with escape VC 2 starved, the starved VC granted 13 cycles
                after its credit returns (release 1.0: 749 against 984).
                With VC 0 starved at every tile (``vc_withheld``), VC 1 kept
                470 per mille on commit ee9d045, since the starved VC's
                requests held the branch queue, and 999 on commit d4565f5
                (run K2). At ``BRANCH_DEPTH`` 5 a starved minimal VC gives
                the entry of its younger branch back, and the VC beside it
                keeps 1000 per mille in the tile and 998 in a block built
                at depth 5 (run K11). A starved VC whose ungranted branches
                are of one or two flits, or hold its packet's last, keeps
                two entries, which ``signoff/pending`` lists
S11   Fixed     Tile ``latency`` with the tail held back
S12   Accepted  A VC alone idles about 7 cycles between three-flit packets
                (751 flits per 1,000 cycles with one VC, block
                ``vc_starved``). The specification states it, and traffic on
                several VCs fills the gaps.
S13   Fixed     Release 1.0: top synthesis 36,517 cells (``size`` of R1).
                The arbitration after it gives 47,747 cells with buffers
                and ties aside, against 48,000 (``size`` of S35)
S14   Fixed     Replaced by rows S20 and S21 on the built layout
S15   Fixed     Tile setup +37.7 ps at the slow corner (tile sign-off of R1)
S16   Fixed     Block setup +4.2 ps (block sign-off of R1) and +3.4 ps in
                flat timing. The margin is small.
S17   Fixed     Tile layout, tile sign-off ``electrical`` of R1
S18   Fixed     Tile ``virus``, tile power and ``ir`` of R1
S19   Accepted  589 of the 600 flops allowed in the longest tile chain
                (scan shift check of R1). More flops need a change of the
                block's scan ports.
S20   Open      The tile leaves 82.1% of its M6 tracks to the top against
                the target of a third (``make tile-m6-share``). Attempts at
                a third did not route at the placement stage: three ways of
                dividing M6 (runs P7, P21 and P22) and three organizations
                of the switch (runs P23 to P25, best overflow 160,895 tracks
                against 30,733). The columns' flits alone need 89% of the
                central strip's adjusted tracks, and the target is listed
                in ``signoff/pending``.
S21   Fixed     Block layouts P13 and P19, block bench, four-state check
S22   Fixed     Block sign-off ``ir`` of R1 and the drop at each placement,
                1.30% to 1.57% at 1.25 times the virus power against 3%
14    Fixed     Counted with a factor of 1.20 and the adjusted tracks
                (specification, section 11.5)
15    Fixed     Cut counts from the guides of P23 to P25, 366 to 478 wires
                in each band against 402 tracks at mid-tile
16    Open      No register added and M7 not counted for east-west wires.
                The merge paths to ``fifo_in`` and ``fifo_write`` missed by
                196 to 260 ps on the congested routes of P23 to P25
17    Fixed     Pins and stores unchanged in P23 to P25. ``fifo_read`` and
                ``fifo_empty`` +43.5 to +136.1 ps, ``fifo_out`` +386.6 to
                +517.3 ps at their global routes
18    Fixed     Gate applied to P23 to P25, none passed. The share stays
                listed (row S20)
19    Open      The bound is per request in the top microarchitecture, but
                its derivation counts turns per tile. Commit 2e1083b passes
                the twelve bench runs (longest wait 185 cycles,
                ``reset_core``), but over seeds 1 to 24 (run W2) 2 of 24
                ``starved`` runs and 10 of 24 ``reset_core`` runs wait
                longer than 200 cycles, the longest 231 and 276 (commit
                0e4e6ed, run W1: 11 and 18 runs, 602 and 287). With the
                reservation kept by its owner and the holder's turn ended
                after its pending VCs (run W3), 3 ``starved`` and 5
                ``reset_core`` runs wait longer, the longest 248 and 271.
20    Fixed     Bench cases of credit one in four cycles and ``col_ready``
                one cycle in four (``protocol``), and the fault cases of
                credit one in 50 and 30 cycles and ``col_ready`` one cycle
                in 20 and 50 (``make bench-faults``): on commit ee9d045 the
                three-flit packets got 1, 1, 1 and 0 through in 20,000
                cycles, because the reservation lapsed while the held tile
                waited for credit and tied waiters took every freed place;
                on commit 2e1083b, with the reservation kept until the
                owner is granted and the room lock, 80, 96, 63 and 49
                (run K2), and the same with the reservation kept through
                every refusal of its owner (runs K6 and K8), where the
                hot-spot and stopped-column cases deliver every packet.
                Cycle model: tile 0's three-flit packets 29 and 30 in
                4,000 cycles against 2 with release 1.0 (run C5).
21    Fixed     Bench run ``starved``: credit returned in the middle of the
                window under load, next grant 13 cycles later, 95% judged
                for each VC, VC 0 and escape VC 2 starved in turn
22    Fixed     Bench ``start_state`` with the latency cases after a holder
                run, a turn, a credit refusal and a core reset: first
                branch at most 12 cycles
23    Fixed     Goal on ``bench_max_wait_cycles`` of at most 200 in the
                project's sign-off configuration. It is not met (row 19).
24    Fixed     Replaced by row 25. The slice placed 484.7 um2 and the
                overflow at placement fell to 82,212 tracks (run P35), but
                detailed route left 5,128 violations (run P37).
25    Fixed     The tile with the register and tags signs off (run S34).
                With less M6 capacity at the feet of the channels between
                the lower tiles the top routes clean (run P59). Layout P68,
                the routed repair of commit 2a10d1e after P60c's ECO, which
                times the tiles by their view with the tile's own derates,
                gives SIGNOFF PASS with 29 checks (run S45), and the
                project's flat timing of it meets setup with +0.1 ps and
                hold with +5.9 ps
====  ========  ===============================================================
