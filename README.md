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

![Routed tile mcr_tile, 77.76 um square](doc/images/mcr_tile.png)

The picture shows the routed tile, drawn by `make tile-picture` from the final
DEF; the three strap pairs of the M6 band along the north edge are visible.

## Status

The block is **not signed off**. The tile `mcr_tile` has passed a whole
sign-off run (`SIGNOFF PASS mcr_tile: 27 passed`, record
`runs/tile_signoff_1.rst`). The top `brezice_mcr` has its RTL and bench, and
its layout is in progress; it has not been run through sign-off. Open items
are listed in `signoff/pending` and in the run table `runs/README.rst`.

## Targets and results

Each figure names the run that gave it. "Tile" runs are `signoff run
signoff/mcr_tile.toml`, with `--only` where given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile clock, setup at SS | 1.0 GHz, slack >= 0 | +44.6 ps | tile whole run S3, `runs/tile_signoff_1.rst` |
| Tile hold at FF | slack >= 0 | +9.4 ps | same |
| Tile clock skew | 80 ps (target 60) | 27.5 ps | same |
| Tile clock slew at TT | 60 ps | 31.7 ps | same |
| Tile port skew | 5% of period | 14.7 ps | same |
| Tile static IR drop | 0.8% of 0.7 V | 0.51% (3.6 mV) at 5.58 mW virus power | same |
| Tile flits per 1,000 cycles (virus) | at least 990 | 999 | same, bench run `virus` |
| Tile first branch latency | at most 12 cycles | 8 | same, bench run `latency` |
| Tile 64-way single-VC broadcast | 3k cycles | 192 cycles per packet | same, bench run `broadcast` |
| Tile SLVT share | at most 35% | 23.3%, flops and clock cells LVT | `make tile-vt-mix` on the final DEF of S3 |
| Tile instances | 24,000 (estimate) | 16,831 synthesized, 20,521 placed with taps | same |
| Tile starting utilization | 52% | 52.5% | tile flow, floorplan (`runs/tile_outline.rst`) |
| Top instances | 16,000 (estimate), 48,000 logic cells at most | about 74,000 | trial synthesis, `runs/block_place_1.rst` |
| Block placement timing | slack >= 0 | -813 ps after global placement | `runs/block_place_1.rst` |
| Block global route | no overflow | 130% of capacity | same |
| Block flits per 1,000 cycles | at least 990 | 901 (open) | block bench, run `virus` (`make bench-block`) |
| Block first branch latency | at most 12 cycles | 10 | block bench, run `latency` |
| Block skew, flat timing | 100 ps | not measured | |
| Block static IR drop | 1.6% of 0.7 V (top share) | not measured | |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and which tool runs each
step. OpenROAD-flow-scripts and the ASAP7 platform are taken from `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It runs the lock comparison, the tile and block benches and their mutants,
the tile flow through placement with its checks, `signoff run --early` on the
placed tile and on the block's synthesized netlist, the equivalence check of
the placed tile netlist and the four-state reset check at both levels. Open
items leave a sign-off run open rather than failed only while they are listed
in `signoff/pending`. `make` builds the tile through placement, `make tile-final` to GDS,
`make tile-views` writes the abstract and Liberty views, and `make model` runs
the protocol models outside CI.

## Documents

The specification, interface, microarchitecture, integration notes, design
review and verification plan are in `doc/` (start at `doc/index.rst`). Run
records are in `runs/`.
