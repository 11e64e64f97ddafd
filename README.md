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

The picture shows the routed block of run P19 with its ECO (E5), drawn by
`make block-picture` from the final DEF: the eight tiles in two rows, the
top's cells in the 12 um channels between them, and the M7, M8 and M9
straps of the power grid, which cover most of the die.

![Routed tile mcr_tile, 84.24 um square](doc/images/mcr_tile.png)

The tile (run T5), drawn by `make tile-picture`: its M6 strap pins, with M6
between them left to the top over the whole tile.

## Status

The tile `mcr_tile` is **signed off**: `signoff run signoff/mcr_tile.toml`
gave SIGNOFF PASS on the layout of run T5 four times (runs S7 to S10,
`runs/tile_signoff_3.rst`, `runs/block_place_4.rst` and
`runs/block_place_5.rst`), last (S10) on the GDS that the block merges. The
tile's GDS is written without header dates, so the same layout always gives
the same file.

The block `brezice_mcr` is **not signed off**. The specification counts a
level as signed off only when SIGNOFF PASS comes with a pass of the
project's own checks, which must cover every target that the command does
not measure. One such target is open: the top's share of M6 over the tiles.
The floorplan targets give the top a third of M6 as a band along each
tile's north edge, while the built tile leaves all of M6 but its straps to
the top (specification, section 6.2, review row S20), and no project check
measures that share yet. The block stays not signed off until that target
is met, or is listed as missed with its attempts.

`signoff run signoff/brezice_mcr.toml` gave SIGNOFF PASS with 29 checks passed on the
layout of run P19 with the timing ECO E5 (run B6, `runs/block_place_5.rst`),
rebuilt by `make block-final` from the committed scripts. Its grid has M7
pairs every 6 um, two narrow ones in each vertical channel, and M8 and M9
pairs of 1.8 um every 6 um, which took the top's drop from 3.2% (run B5) to
1.13% and 1.38%. The ECO times the routed block with OpenROAD's extraction,
as sign-off does, and resizes a capture clock's leaf buffer where sizing of
the data path could not close a near miss. The project's own checks pass on
B6 and S10. `signoff/pending` is empty.

RTL freeze is declared at commit 0ad40b2 ("Merge each column's input in four
stages, one per tile column"), the last RTL change, made because the block
did not route (runs P10 to P12). From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`, and
CI runs coverage at both levels. No RTL has changed since.

Known limits and items not checked:

- Block setup holds by +4.2 ps at the slow corner (run B6) and +3.4 ps in
  flat timing, on flit paths through the merge stages; the margin is small.
- Three block mutants survive (3, 9 and 109 of the default draw). The
  verification plan, section 2.8, gives the reasons: two change no output
  at the block's pins, and one shows only from a power-up state that the
  check does not start in. Block mutant 6 is caught only by the random
  timing of the `backpressure` run.
- Sign-off's DRC ran on 160 of the die's 800 windows, as the tool draws
  them, and the kit has no LVS deck (the GDS's metal and vias were traced
  to the cells' pins).
- The drop is static, at the virus power with each tile's own 7.729 mW; the
  tile's power is what its own run states.
- `make signoff` was not run end to end at this state; the stages it runs
  were run one by one as given in `runs/block_place_5.rst`.

## Targets and results

Each figure names the run that gave it. Tile runs are `signoff run
signoff/mcr_tile.toml` and block runs `signoff run signoff/brezice_mcr.toml`,
with `--only` where given; the project's own checks are make targets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | tile whole run S10 on layout T5 (`runs/block_place_5.rst`); also S7 to S9 |
| Tile setup at SS / hold | slack >= 0 | +37.7 ps / +10.0 ps | tile run S10 |
| Tile static IR drop, own grid | 0.8% of 0.7 V | 0.64% VDD, 0.62% VSS at 7.73 mW virus power | tile run S10 |
| Tile line and branch coverage | 90% | 98.3% and 97.7% | tile run S7 |
| Tile mutants | all caught | 30 of 30 | tile run S7 |
| Block sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | block whole run B6 on layout P19 with ECO E5 (`runs/block_place_5.rst`) |
| Block setup at SS (tiles by their views) | slack >= 0 | +4.2 ps | block run B6 |
| Block hold, every corner and mode | slack >= 0 | +9.0 ps (shift, SS) | block run B6 |
| Block static IR drop, top's grid | 1.6% of 0.7 V | 1.13% VDD, 1.38% VSS at 118 mW with each tile's 7.73 mW | block run B6 |
| Block routing, DRC, LVS | no violation | none; DRC on 160 of 800 windows, LVS traces metal to pins (the kit has no LVS deck) | block run B6 |
| Block line and branch coverage | 90% | 99.5% and 97.8% | block run B6; also `make coverage-block` in CI |
| Block mutants | 26 of 30 | 28 of 30 (93%), control mutants 19 of 20; survivors in `doc/verification.rst`, section 2.8 | block run B6 |
| Flat timing, setup at SS, func | slack >= 0 | +3.4 ps | `make block-flat-timing` on B6 and S10 |
| Flat timing, hold at FF, func and shift | slack >= 0 | +7.0 ps in both | same |
| Flat timing, setup at SS, shift | slack >= 0 | +177.9 ps | same |
| Clock skew across the block (clk) | 100 ps | 48.6 ps at SS, 31.5 ps at FF | same |
| Clock skew within each tile (clk) | 80 ps | 27.9 ps at SS, 19.6 ps at FF | same |
| Drop at each tile placement, top plus tile | 2.4% at the virus power | 1.04% to 1.26%, maps in `runs/images/block_ir_*_b6.png` | `make block-ir-placements` on B6 and S10 |
| Drop at the top | 2.4% | 1.13% and 1.38% | same |
| SLVT share | at most 35% | tile 23.6%, top 21.6%, whole block 23.1% | `scripts/vt_mix.py` as `make tile-vt-mix block-vt-mix` runs it, on T5 and P19 |
| Scan shift through every chain | no mismatch | tile 12 chains (6,635 flops) on T5, block 128 chains (60,032 flops) on P19 pass | `make tile-scan-shift block-scan-shift` |
| Four-state reset check | no control output unknown after reset | XCHECK PASS at both levels | `make tile-xcheck block-xcheck`, in CI |
| CI on a clean clone, empty HOME | all steps pass | 13 passed, 0 failed, about 38 minutes (the block mutants 12 of them) | `.ci/run` at commit 95cb35e, the B6 state |
| Block flits per 1,000 cycles | at least 990 | 990 | block bench, run `virus` (block run B6) |
| Block first branch latency | at most 12 cycles | 12 (three-flit packet, L + 9) | block bench, run `latency` (block run B6) |
| Tile clock pins from the block's root | within 20 ps | 9.3 ps after the tree (flow report) | layout P19 |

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
