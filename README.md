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

![Routed block brezice_mcr, 395.6 um by 192.2 um](doc/images/brezice_mcr.png)

The picture shows the routed block of run P14 with its ECO (E4), drawn by
`make block-picture` from the final DEF: the eight tiles in two rows, the
top's cells in the 12 um channels between them, and the M7, M8 and M9
straps of the power grid over everything.

![Routed tile mcr_tile, 84.24 um square](doc/images/mcr_tile.png)

The tile (run T5), drawn by `make tile-picture`: its M6 strap pins, with M6
between them left to the top over the whole tile.

## Status

The tile `mcr_tile` is **signed off**: `signoff run signoff/mcr_tile.toml`
gave SIGNOFF PASS on the layout of run T5 three times (runs S7, S8 and S9,
`runs/tile_signoff_3.rst` and `runs/block_place_4.rst`), last on the GDS
that the block merges.

The block `brezice_mcr` is **not signed off**. It is routed to GDS from the
committed scripts, merged with the tile GDS, and its whole sign-off run B4
(`runs/block_place_4.rst`) gave SIGNOFF FAIL with 26 checks passed and three
failed: setup (-3.1 ps), the top's static IR drop (2.6% against 1.6%, 3.2%
once the tiles' own power is counted, run B5) and levels, because the
tile's GDS had been written again after its run; the tile's run S9 on that
GDS passed and the block's levels check then passed (`--only levels`).
Every open miss is listed in `signoff/pending` with its figure, and in the
run table `runs/README.rst`.

RTL freeze is declared at commit 0ad40b2 ("Merge each column's input in four
stages, one per tile column"), the last RTL change, made because the block
did not route (runs P10 to P12). From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`, and
CI runs coverage at both levels.

Still open:

- Block setup at the slow corner, -3.1 ps on 8 flit paths from tile 4's
  route queue through the merge stages of column 6 (run B4), and -2.8 ps in
  flat timing. Hold passes everywhere.
- The static drop in the top's grid, 3.2% on both rails against 1.6% with
  each tile drawing its own power (run B5), with M8 and M9 pairs every 12
  um; denser pairs did not route (runs P15, P17). Every tile placement is
  within its 2.4% (1.74% to 2.23%).
- The tile's GDS is written again, with a new date in its header, whenever
  its make rule runs, so a tile sign-off run must follow the last write.
- Block mutant survivors (three of all 30, three of the control set) have
  no better test yet; the check passes at 27 of 30.
- The protocol models' counterexamples have no block bench run yet.

## Targets and results

Each figure names the run that gave it. Tile runs are `signoff run
signoff/mcr_tile.toml` and block runs `signoff run signoff/brezice_mcr.toml`,
with `--only` where given; the project's own checks are make targets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | tile whole runs S7, S8 and S9 on layout T5 (`runs/tile_signoff_3.rst`, `runs/block_place_4.rst`) |
| Tile setup at SS / hold | slack >= 0 | +37.7 ps / +10.0 ps | same |
| Tile static IR drop, own grid | 0.8% of 0.7 V | 0.64% VDD, 0.62% VSS at 7.73 mW virus power | same |
| Tile line and branch coverage | 90% | 98.3% and 97.7% | tile run S7 |
| Tile mutants | all caught | 30 of 30 | tile run S7 |
| Block sign-off | SIGNOFF PASS | not signed off: slack and ir fail, 27 checks pass | block whole run B4 on layout P14 with ECO E4 (`runs/block_place_4.rst`) |
| Block setup at SS (tiles by their views) | slack >= 0 | -3.1 ps, 8 of 16,375 endpoints (open) | block run B4 |
| Block hold, every corner and mode | slack >= 0 | met | block run B4 |
| Block static IR drop, top's grid | 1.6% of 0.7 V | 3.21% VDD, 3.20% VSS at 117.2 mW with each tile's 7.73 mW (open); 2.58% and 2.63% with the top's 55.4 mW alone | block runs B5 and B4 |
| Block routing, DRC, LVS | no violation | none; LVS traces metal to pins (the kit has no LVS deck) | block run B4 |
| Block line and branch coverage | 90% | 98.8% and 97.3% | block run B4; also `make coverage-block` in CI |
| Block mutants | 26 of 30 | 27 of 30 (90%), control mutants 85%; survivors in `runs/block_place_4.rst` | block run B4 |
| Flat timing, setup at SS, func | slack >= 0 | -2.8 ps, 12.3 ps in all (open) | `make block-flat-timing` on B4 and S8 |
| Flat timing, hold at FF, func and shift | slack >= 0 | +6.5 ps in both | same |
| Flat timing, setup at SS, shift | slack >= 0 | +177.9 ps | same |
| Clock skew across the block (clk) | 100 ps | 56.1 ps at SS, 41.6 ps at FF | same |
| Clock skew within each tile (clk) | 80 ps | 27.9 ps at SS, 19.6 ps at FF | same |
| Drop at each tile placement, top plus tile | 2.4% at the virus power | 1.74% to 2.23%, maps in `runs/images/block_ir_*_b5.png` | `make block-ir-placements` on B5 and S8 |
| Drop at the top | 2.4% | 3.21% and 3.20% (open) | same |
| SLVT share | at most 35% | tile 23.6%, top 16.8%, whole block 22.0% | `make tile-vt-mix block-vt-mix` on T5 and P14 |
| Scan shift through every chain | no mismatch | tile 12 chains (6,635 flops), block 128 chains (60,032 flops) pass | `make tile-scan-shift block-scan-shift` on T5 and P14 |
| Four-state reset check | no control output unknown after reset | XCHECK PASS at both levels | `make tile-xcheck block-xcheck`, in CI |
| CI on a clean clone, empty HOME | all steps pass | 13 passed, 0 failed, about 38 minutes (the block mutants 13 of them) | `.ci/run` at the commit that added the B4 records |
| Block flits per 1,000 cycles | at least 990 | 990 | block bench, run `virus` (block run B4) |
| Block first branch latency | at most 12 cycles | 12 (three-flit packet, L + 9) | block bench, run `latency` (block run B4) |
| Tile clock pins from the block's root | within 20 ps | 16.0 ps after the tree (flow report) | layout P14 |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and which tool runs each
step. OpenROAD-flow-scripts and the ASAP7 platform are taken from `$FLOW_HOME`.
Only SIGNOFF PASS from `signoff` is signed off; the project's own checks
stand beside it and do not replace any of its checks.

The test command, which CI runs, is:

    make ci

It runs the lock comparison, the tile and block benches, their line and
branch coverage and their mutants, the tile flow through placement with its
checks, `signoff run --early` on the placed tile and on the block's
synthesized netlist, the equivalence check of the placed tile netlist and
the four-state reset check at both levels. Open items leave a sign-off run
open rather than failed only while they are listed in `signoff/pending`.

Outside CI:

- `make` builds the tile through placement, `make tile-final` to GDS and
  `make tile-views` its abstract and per-corner Liberty views.
- `make block-final` builds the block from synthesis to its merged GDS,
  with the timing ECO on the routed database as a stage of its own
  (`make block-eco`); `make block-views` and `make block-picture` follow.
  The layouts repeat exactly at a fixed thread count; the recorded runs
  used 10 (`TOOL_THREADS`, `BLOCK_THREADS`).
- `make signoff` rebuilds both levels to GDS, runs the whole sign-off of
  each, and then the project's own checks: scan shift through every chain
  at both levels (`tile-scan-shift`, `block-scan-shift`), the SLVT share
  (`tile-vt-mix`, `block-vt-mix`), flat timing of the whole block with the
  skew within each tile and across the block (`block-flat-timing`), and the
  drop at each tile placement and at the top with an IR map of each
  (`block-ir-placements`). Each fails the target where it misses, and each
  has a `-fault` target that feeds it a bad input and must fail.
- `make handoff` collects each level's GDS, LEF, Liberty, netlist, SPEF and
  SDC into `build/handoff`.
- `make model` runs the protocol models.

## Documents

The specification, interface, microarchitecture, integration notes, design
review and verification plan are in `doc/` (start at `doc/index.rst`). Run
records are in `runs/`.
