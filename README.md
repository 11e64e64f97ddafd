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

The block is **not signed off**. Each tile now holds the buffer slots of one
column (the column store, `runs/block_place_3.rst`), because the top did not
route with them (`runs/block_place_2.rst`). The tile was last signed off
whole before that change (run S5, `runs/tile_signoff_2.rst`), and its layout
with the store (run T4) routes clean at +21.2 ps but has had no sign-off
run. The top fits its cell bound and passes its bench, and its placement's
global route fell from 544,868 to 83,733 (run P7), which is still over
capacity. So the block has no GDS and no whole sign-off run yet, and flat
timing, block skew and the per-placement IR drop are not measured. RTL freeze is not declared. Open items are listed in
`signoff/pending` and in the run table `runs/README.rst`.

## Targets and results

Each figure names the run that gave it. "Tile" runs are `signoff run
signoff/mcr_tile.toml`, with `--only` where given. The tile figures from
runs S4 and S5 are of the tile before the column store was added.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile clock, setup at SS | 1.0 GHz, slack >= 0 | +61.1 ps | tile whole runs S4 and S5, `runs/tile_signoff_2.rst` |
| Tile hold at FF | slack >= 0 | +8.8 ps | same |
| Tile clock skew | 80 ps (target 60) | 17.4 ps | same |
| Tile clock slew at TT | 60 ps | 29.6 ps | same |
| Tile port skew | 5% of period | 9.5 ps | same |
| Tile static IR drop | 0.8% of 0.7 V | 0.40% (2.8 mV) at 4.83 mW virus power | same |
| Tile flits per 1,000 cycles (virus) | at least 990 | 1000 | same, bench run `virus` |
| Tile first branch latency | at most 12 cycles | 10 (three-flit packet, L + 7) | same, bench run `latency` |
| Tile 64-way single-VC broadcast | 3k cycles a packet | 192 cycles a packet | same, bench run `broadcast`; one VC then idles 7 cycles between packets, derived in the tile microarchitecture, section 4 |
| Tile SLVT share | at most 35% | 7.3%, flops and clock cells LVT | `make tile-vt-mix` on the final DEF of S4 |
| Tile instances | 24,000 (estimate) | 16,983 synthesized, 19,438 placed with taps | tile whole run S5 |
| Tile starting utilization | 52% | 52.5% | tile flow, floorplan (`runs/tile_outline.rst`) |
| Top cells | 48,000 logic cells at most (16,000 estimate) | 42,758 | block flow synthesis, run P4 (`runs/block_place_3.rst`) |
| Top scan chains | at most 600 flops | 487 in each of 31 clk chains before the column store | block run P2, scan stitch |
| Block flits per 1,000 cycles | at least 990 | 990 | block bench, run `virus` (`make bench-block`) |
| Block first branch latency | at most 12 cycles | 12 (three-flit packet, L + 9) | block bench, run `latency` |
| Block mutants | 26 of 30 | 27 of 30 | `make mutants-block` |
| Tile clock pins from the block's root | within 20 ps | 6.8 ps after the clock tree | block run P3 |
| Block setup after the clock tree | slack >= 0 | -204 ps (open) | block run P3 |
| Block global route | no overflow | 479,099 overflow edges, M6 at 111% (open); 83,733 at placement with the column store | block runs P3 and P7 |
| Block detailed route | no violation | stopped with 3.29 million (open) | block run D1 |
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
`make tile-views` writes the abstract and Liberty views, `make block-route`
takes the block as far as detailed routing, and `make model` runs the
protocol models outside CI. `make signoff` rebuilds both levels, signs them
off and runs the project's own checks (scan shift, Vt mix, flat timing with
skew, IR drop at each placement); `make handoff` collects each level's GDS,
LEF, Liberty, netlist, SPEF and SDC into `build/handoff`. Both run outside
CI, and both stop at the block's routing today.

## Documents

The specification, interface, microarchitecture, integration notes, design
review and verification plan are in `doc/` (start at `doc/index.rst`). Run
records are in `runs/`.
