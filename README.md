<!-- ======================================================================
     README.md          Brezice-MCR overview, status and entry points
     ====================================================================== -->

# Brezice-MCR

Brezice-MCR is the multicast destination-set replicator for eight input ports
of a 64-port dragonfly router. Each tile takes one input link, stores its flits
under SEC-DED protection, splits every packet's 64-bit destination-group bitmap
into one branch per output port through a 64-entry route table, and sends each
branch with a rewritten header and a new CRC-16. The top switches the branches
of its eight tiles onto the chip's eight 128-bit column buses, with credit
counts for 64 outputs by four VCs, and loads the route tables over an 8-bit
register ring. It is built in ASAP7 at 1.0 GHz at the slow corner as eight
hardened tiles `mcr_tile` and a top `brezice_mcr`.

![Floorplan of brezice_mcr, 395.6 um by 192.2 um](doc/images/brezice_mcr_floorplan.png)

The picture shows the routed block of release 1.0 (run P19 with its ECO
E5), drawn by
`make block-picture` from the final DEF: the eight tiles in two rows, the
top's cells in the channels by unit, and the pins by group on their edges
(links south, column buses and credits north, ring east). The supply grid
is drawn in `doc/images/brezice_mcr.png` (specification, section 7.3).

## Status

Both levels of the RTL on `main` give SIGNOFF PASS in `make signoff
SIGNOFF_FLAGS=--record`, run on commit 9ace06b in a build folder that
started empty: the tile `mcr_tile` on layout T6 (run S44, 27 checks) and
the top `brezice_mcr` on layout P68 (run S45, 29 checks, setup +0.8 ps,
hold +5.9 ps). Every project check of that run passes but the top's share
of M6, among them flat timing of the whole block (setup +0.1 ps, hold +5.9
ps). Later commits change only documents, records and the hand-off's
default runs. P68 is P60's routed layout and P60c's ECO followed by the
routed repair stage of commit 2a10d1e, which times the tiles at the slow
corner by their view written with the tile's own derates, so that the top
meets setup as flat timing counts it, and gives the last late registers
clock buffers of their own (`runs/block_arbitration.rst`, section 15).

The RTL and P68 still miss these figures of the specification, each listed
in `signoff/pending` with its cause:

- From 12 and 20 of the 24 common starts of the two kinds of sender, on
  each of the three pairs of VCs run, the slowest tile sends 2,920 or 2,944
  flits in some window of 3,000 cycles against 2,968 (run K11).
- Some runs of `make bench-sweep` miss the wait limit or the random-offsets
  figure (run W4).
- At `BRANCH_DEPTH` 5 a starved minimal VC whose ungranted branches are of
  one or two flits, or hold its packet's last, keeps two branch-queue
  entries, which halves the VC beside it (read from the rule, not run).
- P68's eight tile clock pins arrive 25.5 ps apart, against the trunk's
  20 ps.
- The tile leaves 82.1% of its M6 tracks to the top, against a third.

Release 1.0 (commit a5086aa, run R1, and runs R2 and R3 of the same RTL)
remains the release.

## Release 1.0

Release 1.0 is commit a5086aa, supported by the release run R1
(`runs/release_1.rst`), which rebuilt both levels from a clean checkout and
gave SIGNOFF PASS at both levels with `--release`: 28 checks for `mcr_tile`
and 30 for `brezice_mcr`. Runs R2 (commit e5369ec, views without the SDC's
derate, `runs/signoff_r2.rst`) and R3 (commit 0727db6) rebuilt the same RTL
and signed both levels off again. In all three, ten of the eleven project
checks pass. `tile-m6-share` fails: the tile leaves 82.1% of its M6 tracks
to the top against the floorplan's third, because across the west half of
tile column 2 the columns' flits and control need 98% of the central
strip's adjusted tracks (`runs/block_m6_share.rst`, six attempts, P7, P21
to P25). Its arbitration is a plain round robin, which gives 377 to 475
flits per 1,000 cycles at the slowest tile from random start offsets and
749 per mille to a VC beside a starved one (review rows S9 and S10).

`make handoff` collects the views of both levels into `build/handoff` with
a manifest; for the RTL on `main` it takes runs S44 and S45 (HANDOFF PASS,
73 files).

## The RTL after release 1.0

The switch's arbitration was rewritten for review rows S9, S10, 19 and 20
(top microarchitecture, sections 2.2, 2.3, 3.3 and 3.7). A slice keeps the
tile granted last as holder while no waiter's age nears the wait limit, so
tiles that meet at a column fall into a train that moves in step. Near the
limit the waiters are served oldest first in turns that grant each pending
VC of the tile. A VC refused for credit is deferred until its tile is woken
by a return. A held tile that has waited 8 steps reserves its port and VC
until it is granted there, so that trickled credit gathers for its packet.
An oldest waiter refused for room, and an owner of a reservation refused
while it has the credit, is locked so that freed places gather for it. The
grant stage prefers the column of the tile's last grant and then the next
one, so a tile's VCs join on one column. The columns' output registers and
tags are in the tiles' stores, and the slices lie in the north and west
channels. In the tile, a VC that is never granted holds one branch-queue
entry, and at `BRANCH_DEPTH` 5 a starved minimal VC gives the entry of its
younger branch back (tile microarchitecture, section 5). The directed cases
of `make bench-faults` (verification plan, section 2.11) and the sweep of
`make bench-sweep` measure the figures of the arbitration and the branch
queue that the table below gives.

`runs/patches/` holds two changes of the grant stage that were tried for
the common starts and not taken, trials Q4 and Q7
(`runs/block_arbitration.rst`, sections 9 and 15). Each applies with `git
apply` to commit 9ace06b and is outside the build and CI.

## Targets and results

Each figure names the run that gave it. The column "RTL on `main`" gives
the figures of the committed RTL: the tile layout T6 and the top's layout
P68 with their sign-off runs S44 and S45 and the project's checks of the
same `make signoff` (`runs/block_arbitration.rst`, section 15), the fault
cases of `make bench-faults` (run K11), the sweep of `make bench-sweep`
(run W4), and CI. The column "Release 1.0 RTL" gives the figures of runs R2
and R3 (`runs/signoff_r2.rst`), which rebuilt the RTL of release 1.0, and of
run K1 for the fault cases.

| Target | Limit | RTL on `main` | Release 1.0 RTL |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks, with `--record` (S44, `make signoff`) | SIGNOFF PASS, 28 checks with the release bars (R3) |
| Sign-off, block | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with `--record` (S45 on layout P68, `make signoff`) | SIGNOFF PASS, 30 checks with the release bars (R3) |
| Core clock, uncertainty | 1.0 GHz, 30 ps setup, 10 ps hold | tile setup +22.4 ps, hold +8.7 ps (S44); block setup +0.8 ps, hold +5.9 ps (S45) | tile +37.7 / +10.0 ps; block +8.6 / +8.8 ps (R2) |
| Ring clock | 100 MHz, asynchronous | crossings check passes at both levels (S44, S45) | passes at both levels (R2) |
| Modes | functional and 100 MHz scan shift | timed at SS, TT and FF in both at both levels (S44, S45) | both levels (R2) |
| Full scan | every flop a scan flop | tile 100%, 13 chains and 6,815 flops shifted (T6, `tile-scan-shift`); block 128 chains and 62,024 flops shifted (P68, `block-scan-shift`) | both levels, 60,032 block flops (R2) |
| Clock gating | the gated groups of the microarchitecture documents | tile 89.6% of 6,815 flops gated (T6, `tile-clock-gating`); top 43.0%, block 84.0% of 62,024 (P68, `block-clock-gating`) | tile 89.4%, top 66.7%, block 86.8% (R2) |
| Block port budgets | links 500 ps in, credits 400 ps in, columns 550 ps out, ring 4 ns | met; port register skew 24.0 ps at the slow corner (S45, `slack` and `clocks`) | met (R2) |
| Skew within a tile, across the block | 80 ps, 100 ps | 27.7 and 64.2 ps (S45 with S44, `block-flat-timing`); the tile clock pins 25.5 ps apart against the trunk's 20 ps, **missed**, listed (P68) | 27.9 and 53.1 ps (R2) |
| Flat timing | slack >= 0 | setup +0.1 ps in the functional mode at the slow corner, hold +5.9 ps; the shift mode passes (S45 with S44, `block-flat-timing`) | setup +3.1 ps, hold +6.6 ps (R2) |
| SLVT share | at most 35% | tile 16.9% (T6, `tile-vt-mix`); top 32.0%, block 21.4% (P68, `block-vt-mix`) | tile 23.6%, top 22.6% (R2) |
| Tile outline | near-square, at most 7,100 um² | 84.24 um square, 7,096 um² (S44, tile `goals`) | the same (R2) |
| Top's share of M6 over the tiles | a third (30% to 34% of the tracks) | 82.1%, **missed**, listed (T6, `tile-m6-share`) | 82.1% (R2) |
| Block outline | two rows of four tiles, at most 76,410 um² | 395.6 by 192.2 um, 76,051 um², the floorplan of release 1.0; routed clean (P68, S45) | 76,051 um² (R2) |
| Drop at each placement and at the top, at 1.25 times the virus power | 3% per rail | 1.44% to 1.73% at the placements, 1.58% and 1.53% at the top (S45 with S44, `block-ir-placements`) | 1.30% to 1.58%; 1.37% and 1.72% (R2) |
| Tile's own drop, at the virus power | 0.8% | 0.68% VDD, 0.74% VSS at 7.95 mW (S44, tile `ir`) | 0.64%, 0.62% (R2) |
| Top's own drop, at the virus power | 1.6% | 1.26% VDD, 1.23% VSS at 121.6 mW (S45, `ir`) | 1.10%, 1.38% (R2) |
| Throughput, tiles in step | at least 990 flits per 1,000 cycles | 990 (S45 and CI, block bench `virus`); 990 with the tiles at depth 5 (K11) | 990 (R2) |
| Throughput from a common start, reset route tables | at least 2,968 flits in every window of 3,000 cycles from 4,000 cycles after the start, from every start | 2,968 from 12 of 24 starts with senders that finish a packet and from 4 of 24 with senders that alternate flit by flit, on each of VCs 2 and 3, 3 and 0, and 0 and 1; 2,920 or 2,944 from the others, **missed**, listed (K11) | 206 per mille from start 1 (K1) |
| Throughput, tile 7 a cycle late | at least 900 | 981 (`offsets`, S45); 974 on VCs 3 and 0 (`lockstep_late`, K11) | 532; 866 (K1) |
| Throughput, random start offsets | at least 900, rare starts aside | 958, mean 964 (`offsets`, seed 12, S45); 955 or more in 16 draws (K11); 2 of 24 sweep runs have a draw at 821 or 418, **missed**, listed (W4) | 377 to 475; one of 16 draws at 193 (K1) |
| Each other VC beside a starved VC | 95% of its rate alone | 97.9% (`starved`, S45); 99.8% or more for every tile (`vc_withheld`, K11); at depth 5 100% in the tile and 97.4% or more in the block (K11); a starved VC's branches of one or two flits at depth 5 keep two entries and halve the VC beside it, read from the rule, **missed**, listed | 87.6%; 47.0% (K1) |
| Longest wait from the head with credit and room | 200 cycles | 185 at the sign-off seeds (S45, `goals`); up to 276 over seeds 1 to 24, **missed**, listed (W4) | 263 |
| Every packet with credit and room granted in the end | no tile stopped for good | 12 of 12 hot-spot draws and 9 of 9 stopped-column runs deliver every packet (K11); so did hot-spot seeds 1 to 400 on the RTL of K6 (H1) | not run |
| Long packets under trickled credit or a slow column | tile 2 at least 40 and 20 packets in 20,000 cycles | 80 and 63 (K11) | 1 and 1 (K1) |
| First branch latency | at most 12 cycles | 12 (`start_state`, S45) | 12 (R2) |
| Instances, tile | 24,000 (estimate) | 18,792 synthesized, 22,276 placed (S44) | 18,535 synthesized, 23,735 placed (T5) |
| Instances, top | 16,000 (estimate), at most 48,000 by sign-off | 47,747 with buffers and ties aside, 49,970 in all (S45, `size`) | 36,511 synthesized (R2) |
| Coverage, tile | 90% of lines and branches | 98.4% and 97.8% (S44, CI) | 98.3% and 97.7% (R2) |
| Mutants, tile | all | 30 of 30, control 19 of 20 (S44, CI) | 30 of 30 (R2) |
| Four-state reset, tile | no control output unknown after reset | XCHECK PASS (CI, `tile-xcheck`) | both levels (R2) |
| Coverage, block | 90% of lines and branches | 99.6% and 98.4% (S45, CI) | 99.5% and 98.0% (R2) |
| Mutants, block | 85% of 30, control 70% of 20 | 29 of 30, control 20 of 20 (S45, CI); survivor 4, tile 5's branch queue reset held off for its send order, has no test | 28 of 30, control 20 of 20 (R2) |
| Four-state reset, block | no control output unknown after reset | XCHECK PASS (CI, `block-xcheck`) | XCHECK PASS (R2) |
| CI time | about 20 minutes | about 24 minutes beside layout runs, 13 of 13 steps passed (commit 2a10d1e) | about 26 minutes (commit f12c079) |

Placed counts leave out fill, tap and decap cells. "CI" is `.ci/run` on a
clean clone of commit 2a10d1e with an empty HOME.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and which tool runs each
step. OpenROAD-flow-scripts and the ASAP7 platform are taken from `$FLOW_HOME`.
Only SIGNOFF PASS from `signoff` is signed off; the project's own checks
stand beside it and replace none of its checks.

The test command, which CI runs, is:

    make ci

It runs, in three lanes side by side, the lock comparison, the tile and
block benches, their line and branch coverage and their mutants, the tile
flow through placement with its checks, `signoff run --early` on the placed
tile and on the block's synthesized netlist, the equivalence check of the
placed tile netlist and the four-state reset check at both levels.

Outside CI:

- `make` builds the tile through placement, `make tile-final` to GDS and
  `make tile-views` its abstract and per-corner Liberty views.
- `make block-final` builds the block from synthesis to its merged GDS,
  with the timing ECO on the routed database as a stage of its own
  (`make block-eco`); `make block-views` and `make block-picture` follow.
  The layouts repeat exactly at a fixed thread count: the tile's layout of
  record used 10 (`TOOL_THREADS`) and the top's 6 (`BLOCK_THREADS`), the
  defaults. Both GDS files are written without header dates.
- `make signoff` rebuilds both levels to GDS and their views, signs off
  each with `SIGNOFF_FLAGS` (`--release` by default, `--record` to renew
  the record, as in runs S44 and S45), and runs the project's checks: scan shift through
  every chain and the four-state reset check at both levels, the SLVT
  share, clock gating at both levels, flat timing of the whole block with
  the skew within each tile and across the block, the drop at each tile
  placement and at the top with a map of each placement and rail, and the
  top's share of M6 over the tiles. Each fails the target where it misses,
  and each has a `-fault` target that feeds it a bad input and must fail.
  A release compares its figures with `runs/signoff.csv`, which a run of
  its own with `--record` renews.
- `make handoff` collects the hand-off views of both levels from the last
  layouts and sign-off runs into `build/handoff`, with `MANIFEST.csv`.
- `make model` runs the protocol models.
- `make bench-faults` runs the directed fault cases of the arbitration and
  the branch queue (verification plan, section 2.11), and `make
  bench-sweep` the arbitration runs of the block bench over seeds 1 to 24.
  Both fail on the misses listed in `signoff/pending`, and neither is part
  of CI.

## Documents

The specification, interface, microarchitecture, integration notes, design
review and verification plan are in `doc/` (start at `doc/index.rst`). Run
records are in `runs/`.
