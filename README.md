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

The picture shows the routed block of run P19 with its ECO E5, drawn by
`make block-picture` from the final DEF: the eight tiles in two rows, the
top's cells in the channels by unit, and the pins by group on their edges
(links south, column buses and credits north, ring east). The supply grid
is drawn in `doc/images/brezice_mcr.png` (specification, section 7.3).

## Status

The tile `mcr_tile` is **signed off**: SIGNOFF PASS and a pass of its
project checks. The block `brezice_mcr` is **not signed off**, because one
target that the sign-off command does not measure is missed: the top's
share of M6 over the tiles. The tile's abstract sets that share, but it is
a target of the block's floorplan, so the miss is counted against the
block.

The release run R1 ran `make signoff` from a clean checkout of commit
a5086aa with `build/` empty (`runs/release_1.rst`). It rebuilt both levels
from the RTL to GDS, the block's ECO included, and gave SIGNOFF PASS at both
levels with `--release`: 28 checks passed for `mcr_tile` and 30 for
`brezice_mcr`. The later run R2 rebuilt both levels in the same way from
commit e5369ec, after the hand-off views lost their derate, and gave
SIGNOFF PASS at both levels with `--record` (`runs/signoff_r2.rst`), and
run R3 from commit 0727db6 rebuilt the same files and gave SIGNOFF PASS at
both levels with `--release`, record check included. In all three runs ten
of the eleven project checks pass. `tile-m6-share` fails: the
tile leaves 82.1% of its M6 tracks to the top, where the floorplan targets
give the top a third. Six attempts at a third did not route at the
placement stage, three dividing M6 (runs P7, P21 and P22) and three
organizing the top's switch for a band of a third (runs P23 to P25), so the
target is listed in `signoff/pending` and the tile keeps M6 open over its
whole area (specification, sections 6.2 and 11.5). Across the west half
of tile column 2 the columns' flits need 1,048 wires in any organization
of the switch, and with 286 control wires they take 98% of the central
strip's adjusted tracks, so a third of M6 would put flits in the north
channel, where they miss the `fifo_in` budget or the 12-cycle latency. A
third needs a change of the floorplan targets (`runs/block_m6_share.rst`).

RTL freeze is declared at commit 0ad40b2. The RTL change tried in P23 to
P25 was taken out again, so the RTL is that of the freeze.

## Release 1.0

Release 1.0 is commit a5086aa, supported by the release run R1. It stays
the release: the work after it did not reach the top's third of M6 (see
below).

Closed in this release: both levels rebuilt from a clean checkout and signed
off by the command with the release bars; the drop at every placement and at
the top at 1.25 times the virus power within 3%; every project check but the
M6 share; the benches' random streams per run, with block mutants 6 and 109
now caught by directed cases; the throughput from random start offsets and
with a starved VC measured (review rows S9 and S10).

Open, with their figures:

- The top's share of M6 over the tiles: 82.1% left to the top against a
  third (`signoff/pending`, row `tile_m6_share`). The block is not signed
  off for this reason.
- Throughput from random start offsets: 377 to 475 flits per 1,000 cycles
  at the slowest tile, mean 424, over seeds 1 to 8 (block `virus` with
  `+start_offsets`), against 990 with the tiles in step. With one VC of a
  tile starved of credit its other VCs give 749 (block `vc_starved`). The
  arbitration stays the plain round robin in this release (review rows S9
  and S10). The RTL after the release (commit 0e4e6ed) answers S10 at the
  bench and S9 at the sign-off seed, but three of 24 seeds of the
  `offsets` run have a draw at 207 to 277; it is not yet laid out, and
  misses its wait bound over seeds 1 to 24 (see below).
- Block setup holds by +4.2 ps at sign-off and +3.4 ps in flat timing, on
  flit paths through the merge stages (+8.6 ps and +3.1 ps in run R2).
- Block mutants 3 and 9 survive. Both are shown to change no output at the
  block's pins (verification plan, section 2.8). Mutant 109 is caught by
  the `start_state` run only from its chosen power-up state (seed 330), so
  another draw or simulator version may lose it.

Not run or not checked:

- Sign-off's DRC checks a fifth of the die's windows, as the command draws
  them, and the kit has no LVS deck (the GDS's metal and vias are traced to
  the cells' pins).
- The drop is a static solve at the virus power. The 1.25 times figures
  follow from its linearity, and the top's part of each placement is one
  value per tile, since the block's solve ties a tile's pins at one
  terminal.
- The views of release 1.0 carry the SDC's 5% derate, and their own
  sessions time a path from `scan_en` that sign-off does not time. Both
  are fixed after the release (see below).

The hand-off views of release 1.0 come from the layouts that R1 judged:
`make handoff` collects them into `build/handoff` with a manifest of their
level, run, commit and checksum (integration notes, section 1). Its run on
R1 is recorded in `runs/release_1.rst`, and its run on R2 in
`runs/signoff_r2.rst`.

## After release 1.0

The top's third of M6 was tried again at its cause, the switch's
organization. The column's parts from the west were joined at the store's
pins in the RTL, and the top was placed three ways on a tile abstract with
the band of a third: merge stages beside the route queues (P23), in the
central channel (P24), and at the crossings of a central channel without
rows between them (P25). Judged at the placement stage's global route
against the built tile's run P20, none came near it (overflow of 266,086,
229,943 and 160,895 tracks against 30,733, WNS down to -379.8 ps against
-288.6 ps). Four tiles on each side of tile column 2 can each send a flit
to four columns across it, so 1,048 flit wires must cross it. Counted over
the whole cut, they and 286 control wires take 80% of its 1,675 tracks
after the router's adjustments and 98% of the central strip's, so the count
alone would allow a third only with flits in the north channel, where they
miss the `fifo_in` budget or the latency limit. The trials' RTL, abstract and placement
were taken out again, and the records are `runs/block_m6_share.rst` and
the specification, section 11.5, with review rows 14 to 18.

The hand-off views are now written without the SDC's 5% derate, which
chip timing applies again, and each view session reports its slack per
mode with `scan_en` held, as sign-off times it (integration notes, section
2.3). The tile's views lost about 10 ps from their setup and hold checks.
The block's synthesis reads them, so its netlist and layout changed, and
run R2 signed off both levels again: block setup +8.6 ps and hold +8.8 ps,
every project check but the M6 share passing, and the record renewed
(`runs/signoff_r2.rst`). The drop report and maps now name the run that
made them (`make signoff RUN=R2`), and the placement-stage route reports
the switch's and the store's paths.

## Arbitration after release 1.0

The switch's arbitration was changed for review rows S9 and S10 (top
microarchitecture, sections 2.2, 2.3, 3.3, 3.6 and 3.7). A slice keeps the
tile granted last as holder while no waiter's age nears the wait limit, so
a tile that meets a held column waits for the holder's run and then follows
it. Near the limit the waiters are served oldest first in turns of 2
grants; a waiter whose VCs at the column all lack credit no longer keeps
the column idle, and the first such oldest waiter reserves its port and VC
so that returned credits gather for its packet. A VC refused for credit is
deferred until the slice wakes its tile on a return to its port and VC.
The grant stage prefers the VC to the column of the tile's last grant, and
a VC passed over at a column has its tile's next grant there. The block
bench on commit 0e4e6ed (runs S21 and S24, `runs/block_arbitration.rst`)
and on the RTL of release 1.0 give:

| Target | Limit | Bench, 0e4e6ed | Same bench, release 1.0 RTL |
|---|---|---|---|
| Slowest tile, random start offsets | at least 900 in each of 16 draws | 948, mean 954 (`offsets`, seed 12); over seeds 1 to 24, 3 runs have a draw at 207 to 277: **missed** | 377 to 475 (seeds 1 to 8 of the old `virus` run) |
| Slowest tile, tile 7 a cycle late | at least 900 | 981 (`offsets`) | 532 |
| Each other VC beside a starved VC 0 or VC 2 | 95% of its rate alone | 97.9% (`starved`) | 87.6% |
| Longest wait from the head with credit and room | 200 cycles | 182 (`starved`) and 176 (`reset_core`) at the sign-off seeds; over seeds 1 to 24, up to 602 and 287: **missed** | 263 |
| Longer packets under trickled credit or room | a decision | credit reserved for the oldest held waiter: 49 and 73 cycles (`protocol`) | never granted |
| First branch of a lone packet after a holder run, turn, credit refusal or reset | 12 cycles | 12 (`start_state`) | 12 |
| Tiles in step | 990 | 990 (`virus`) | 990 |

The twelve bench runs of the sign-off configuration pass, and so do its
mutant check (all 29 of 30 caught, control 17 of 20; survivors 4, 91, 95
and 109 have no test, verification plan section 2.7) and its coverage
check (runs S22, S26). Twelve runs are all that the locked limits allow, so the
wait bound and the offsets figure are also judged over seeds 1 to 24 by
`make bench-sweep` (`scripts/bench_sweep.py`, not part of CI), which fails:
32 of its 144 runs miss (run W1; the RTL of commit a433c72 missed 48, run
W0). The top microarchitecture's derivation counts turns per tile, and
section 3.7 gives the causes that remain. The protocol model holds the
rules of commit d3cb01e, not those of 0e4e6ed. Block synthesis gives 47,984
cells (run S23), 16 below the ceiling of 48,000, with a timing estimate
41 ps short of the clock. The block bench's twelve runs take about 55 s
together.

The top with the new arbitration was laid out five times on the released
tile (runs P26 to P30, `runs/block_arbitration.rst`). The slices grew from
379 um2 to 495 um2 of cells and spilled into the vertical channels, and the
placement-stage route overflowed three times as much as release 1.0's.
Filling each slice's part of the north channel at 0.85 halved the overflow
(P29, 57,528 tracks) and routed without violations, but setup ended at
-394.2 ps after the ECO. No layout of the current RTL has been made, and
nothing after release 1.0's arbitration has been signed off: every figure
of the table below is of the RTL of runs R2 and R3.

## Targets and results

Each figure names the run that gave it. R2 is the last run of `make
signoff` from a clean checkout, on the layouts that the committed files
build; its tile and block sign-off runs are `signoff run
signoff/mcr_tile.toml --record` and `signoff run signoff/brezice_mcr.toml
--record`, and its project checks are the make targets named. R3 rebuilt
the same files and signed them off with `--release`. The release
run R1 gave the same figures where the table names it, and those of R1 that
differ are in `runs/signoff_r2.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the release bars | R3, tile |
| Sign-off, block | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the release bars | R3, block |
| Core clock, uncertainty | 1.0 GHz, 30 ps setup, 10 ps hold | tile setup +37.7 ps, hold +10.0 ps; block setup +8.6 ps, hold +8.8 ps | R2 |
| Ring clock | 100 MHz, asynchronous | crossings check passes at both levels | R2 |
| Modes | functional and 100 MHz scan shift | both timed at SS, TT and FF; block shift setup +485.6 ps | R2 |
| Full scan | every flop a scan flop | 100% at both levels; shift through 12 tile chains (6,635 flops) and 128 block chains (60,032) | R2, `tile-scan-shift`, `block-scan-shift` |
| Clock gating | the gated groups of the microarchitecture documents | tile 89.4% of flops gated (167 gates), top 66.7% (223), block 86.8%; every ungated group named with its reason | R2, `tile-clock-gating`, `block-clock-gating` |
| Block port budgets | links 500 ps in, credits 400 ps in, columns 550 ps out, ring 4 ns | met in every mode and corner; port register skew 9.7 ps against 50 | R2, block `slack` and `clocks` |
| Skew within a tile | 80 ps | 27.9 ps at SS | R2, `block-flat-timing` |
| Skew across the block | 100 ps | 53.1 ps at SS | R2, `block-flat-timing` |
| Flat timing | slack >= 0 | setup +3.1 ps, hold +6.6 ps, shift setup +177.9 ps | R2, `block-flat-timing` |
| SLVT share | at most 35% | tile 23.6%, top 22.6%, block 23.3% | R2, `tile-vt-mix`, `block-vt-mix` |
| Tile outline | near-square, 52% starting utilization, at most 7,100 um² | 84.24 um square, 7,096 um², 50.7% | R2, tile `goals` |
| Top's share of M6 over the tiles | a third (30% to 34% of the tracks) | 82.1%, missed, listed | R2, `tile-m6-share`; attempts P7, P21 to P25 |
| Block outline | two rows of four tiles, channels at most 12 um, at most 76,410 um² | 395.604 by 192.24 um, 76,051 um²; channels 11.664 to 11.988 um | R2, block `goals` |
| Drop at each placement, at 1.25 times the virus power | 3% per rail | 1.30% to 1.58% (worst u_tile7 VSS), maps in `runs/images/block_ir_*_r2.png` | R2, `block-ir-placements` |
| Drop at the top, at 1.25 times the virus power | 3% per rail | 1.37% VDD, 1.72% VSS | R2, `block-ir-placements` |
| Tile's own drop, at the virus power | 0.8% | 0.64% VDD, 0.62% VSS at 7.73 mW | R2, tile `ir` |
| Top's own drop, at the virus power | 1.6% | 1.10% VDD, 1.38% VSS at 118.4 mW | R2, block `ir` |
| Throughput, tiles in step | at least 990 flits per 1,000 cycles | 990 | R2, block bench `virus` |
| Throughput, random start offsets | none set | 377 to 475 at the slowest tile, mean 424 | block `virus +start_offsets`, seeds 1 to 8 |
| First branch latency | at most 12 cycles | 12 (three-flit packet) | R2, block bench `latency` |
| Instances, tile | 24,000 (estimate) | 18,535 synthesized, 23,735 placed | layout T5 |
| Instances, top | 16,000 (estimate) | 36,511 synthesized, 58,456 placed | R2 |
| Instances, block | 208,000 (estimate) | 184,791 synthesized, 248,336 placed | R2 |
| Coverage, tile | 90% of lines and branches | 98.3% and 97.7% | R2, tile `coverage` |
| Coverage, block | 90% of lines and branches | 99.5% and 98.0% | R2, block `coverage` |
| Mutants, tile | all | 30 of 30 | R2, tile `mutants` |
| Mutants, block | 26 of 30, control 14 of 20 | 28 of 30, control 20 of 20 | R2, block `mutants` |
| Four-state reset | no control output unknown after reset | XCHECK PASS at both levels | R2, `tile-xcheck`, `block-xcheck` |
| CI time | about 20 minutes | about 26 minutes, 13 of 13 steps passed, in three lanes, with the block bench, mutant and coverage checks passing on the arbitration of commit 0e4e6ed, while a separately started mutant check shared the machine | `.ci/run` on a clean clone of commit f12c079 with an empty HOME |

Placed counts leave out fill, tap and decap cells. The reasons for the
differences from the estimates are in the specification, section 1.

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
  The layouts repeat exactly at a fixed thread count; the recorded runs
  used 10 (`TOOL_THREADS`, `BLOCK_THREADS`), and both GDS files are written
  without header dates.
- `make signoff` rebuilds both levels to GDS and their views, signs off
  each with `--release`, and runs the project's checks: scan shift through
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

## Documents

The specification, interface, microarchitecture, integration notes, design
review and verification plan are in `doc/` (start at `doc/index.rst`). Run
records are in `runs/`.
