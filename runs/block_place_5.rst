..
   ===========================================================================
   block_place_5.rst  Block grid for the drop, ECO E5 and sign-off run B6
   ===========================================================================

=========================================
Block grid, timing ECO and sign-off B6
=========================================

These runs took the block's top drop from 3.2% to within its share of
1.6%, and its last setup miss to a pass, on the tile layout of run T5. The
layouts ran with ``make block-final`` at 10 threads, from synthesis, and
the sign-off runs with ``signoff run signoff/brezice_mcr.toml``.

1 Where the drop lay
====================

Run B5 gave the top a drop of 3.21% on VDD and 3.20% on VSS at the virus
power, with each tile drawing its own 7.729 mW through the top's grid. Its
worst points lay in the vertical channels (VDD at x = 395.1 um in the east
channel, VSS at x = 192.6 um in channel 2), 5 to 6 um from the channel's
one M7 pair. The B5 database was analysed further in a scratch OpenROAD
session that rebuilt the M7 to M9 straps and solved the drop with the
layers' resistances changed in turn. That session is not kept in the
project, and its figures below only ranked the causes; every figure of the
grid that was built comes from a sign-off run.

=============================================================  ==============
Change to the B5 grid in the scratch session                   Drop VDD, VSS
=============================================================  ==============
None (the session's own figure for B5)                         3.05%, 2.97%
M8 and M9 pairs of 2.0 um every 6 um, sources on the straps    1.71%, 2.00%
under each pad
As above, M8 and M9 without resistance                         1.27%, 1.51%
As above, M1 to M6 and their vias without resistance           0.40%, 0.52%
As above, M7 with half its resistance                          1.67%, 1.97%
Dense M8 and M9, M7 pairs every 6 um, two in each channel      0.93%, 1.04%
Dense M8 and M9, M7 pairs every 6 um over the tiles only       1.74%, 2.06%
=============================================================  ==============

Most of the drop lay in the channels' rails and the via stacks from M2 to
M7, and the rest on the M8 and M9 mesh. M7 itself mattered little. The
channels needed a second stack column on each side, and the mesh wider and
denser pairs, which carry no signals.

2 Layouts
=========

The layouts are given in the table below. "DR" is the detailed router's
violation count at its end.

=====  ==============  ===========  ====  =========================================
Run    Stage reached   Congestion   DR    Grid
=====  ==============  ===========  ====  =========================================
P18    detailed        67,101,      345   M7 pairs of 0.544 um every 5.994 um, two
       route,          181% at            in each vertical channel; M8 and M9 pairs
       stopped         (283.9,            of 1.8 um every 6 um
                       23.9) um
P19    GDS             30.6% of     0     As P18, with the channels' M7 straps
                       the die            0.288 um wide
                       over 100%
=====  ==============  ===========  ====  =========================================

In P18 the router's violations stayed between 345 and 500 from its sixth
iteration on, most of them on M6 and V6 in vertical channel 2 (x = 190 to
210 um, y = 110 to 140 um) and at the south end of channel 3, where the
stacks of four wide straps left the channel's horizontal wires too little
room. It was stopped after 25 minutes. P19 took the channels' straps to
0.288 um, so that two narrow pairs take about the tracks of one wide pair,
and routed to zero violations in 8 iterations.

3 Timing ECO E5
===============

On P19 the ECO of P14 (E4) ended at +3.1 ps by its own extraction, and
``signoff run --only slack,electrical`` then found one miss::

    fail setup/func/SS: -0.002588 ns (at least 0),
        u_switch.g_tile[0].u_route_queue.target[6]$_DFF_P_/QN to u_tile3/fifo_write[7];
        1 of 16375 endpoints miss

Timed with each extraction in OpenSTA, that path had +4.27 ps with the
router's SPEF and -2.59 ps with sign-off's, mostly on the long nets between
the merge stages. The ECO now writes a DEF and extracts it with OpenROAD
and the platform's via resistances (``flow/block/extract.tcl``), as
sign-off does. With it the ECO saw the path at +0.2 ps before routing its
changes and at -4.2 ps after. No sizing, buffering or effort setting of the
repair improved it, and larger OR3 cells in the merge stages made it worse
(-6.9 ps and below), since the long wires before them grew slower. A
smaller leaf buffer on tile 3's clock pin (BUFx4 for BUFx8) moves the
capture edge later and gave +3.8 ps with hold unchanged. The ECO now tries
such capture clock nudges for the worst near miss, keeping one only where
it gains setup and hold keeps its margin, and after routing its changes it
tries them once more with another incremental route.

=====  ==================================  ===========  ==========
Run    ECO                                 Setup ps     Hold ps
=====  ==================================  ===========  ==========
E4     Router's extraction (on P19)        +3.1         +9.9
E5     OpenROAD extraction, capture clock  +3.8         +9.5
       nudge after routing
=====  ==================================  ===========  ==========

The figures are the ECO's own, after its last route. The ECO's options
that only the layout tool takes are in ``tools/eco.mk``. A rebuild of E5
from the committed scripts in a scratch folder gave a final DEF and netlist
identical to those of B6.

4 Sign-off run B6
=================

B6 is ``signoff run signoff/brezice_mcr.toml -j 12 --record`` on P19 with
E5, after the tile's run S10 on the tile GDS that the block merges.

It gave::

    SIGNOFF PASS brezice_mcr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are given in the table below, and the run wrote them to
``runs/signoff.csv``.

==============================  ================================================
Figure                          B6
==============================  ================================================
Setup, func, SS                 +4.2 ps, u_switch.g_tile[4].u_route_queue
                                .flit[78] to u_switch.g_column[7].u_slice
                                .u_buffer.data_out[78]
Hold, worst of every mode and   +9.0 ps (shift, SS), scan_in[114] to a column
corner                          slice's credit register
Output setup and hold, func     +155.0 ps and +37.7 ps (FF)
Power at the virus (TT)         118 mW, 61.8 mW of it the tiles' own
Drop, top's grid                1.13% VDD, 1.38% VSS (limit 1.6%)
Coverage                        99.5% of lines, 97.8% of branches
Mutants                         28 of 30 caught, control 19 of 20 (2 more
                                proved equivalent)
Bench                           15 items, flit_permille 990,
                                first_branch_cycles 12
DRC                             passed on 160 of the die's 800 windows, as
                                the tool draws them; 274,860 markers in 15
                                rules that stock blocks break too are not
                                judged
LVS                             passed; the kit has no LVS deck, so the GDS's
                                metal and vias were traced to the cells' pins
==============================  ================================================

The mutant survivors are 3 (``mcr_branch_queue.v:207``), 9
(``mcr_grant_stage.v:81``) and 109 (``mcr_split_engine.v:180``). The
verification plan, section 2.8, gives the reasons: 3 and 9 change no output
at the block's pins, and 109 shows only from a power-up state in which a
split engine's wait count is 3, which no run of the check starts in.

5 The project's own checks on B6
================================

The checks ran on the layouts of B6 (block) and S10 (tile), each by its
``make`` target (``block-flat-timing``, ``block-ir-placements``,
``block-scan-shift``), except the SLVT share, which was read by
``scripts/vt_mix.py`` with the arguments of ``make block-vt-mix``. Flat
timing read sign-off's own netlists and parasitics of B6 and S10.

==========================  ============================================
Check                       Result
==========================  ============================================
Flat timing, func, SS       setup +3.4 ps, no endpoint misses
Flat timing, func, FF       hold +7.0 ps
Flat timing, shift          setup +177.9 ps (SS), hold +7.0 ps (FF)
Skew, clk, whole block      48.6 ps at SS, 31.5 ps at FF (limit 100 ps)
Skew, clk, each tile        27.9 ps at SS, 19.6 ps at FF (limit 80 ps)
Skew, ring_clk              6.2 ps at FF over the block
Drop at the top             1.13% VDD, 1.38% VSS (limit 2.4% with the
                            tile's share)
Drop at each placement      1.04% to 1.26%, top plus the tile's own
                            0.64% and 0.62%; maps in
                            ``runs/images/block_ir_*_b6.png``
Scan shift, block           128 chains, 60,032 flops, pass
SLVT share                  top 21.6%, tile 23.6%, whole block 23.1%
                            (limit 35%), flops and clock cells LVT
==========================  ============================================

6 Tile run S10
==============

A change of a make include reran the tile's flow, which gave the same
layout but wrote the GDS again with new dates in its header. The GDS is now
written without dates (``flow/tile/gds_pins.py``), so that the same layout
always gives the same file. ``signoff run signoff/mcr_tile.toml -j 4
--record`` on that file (S10) gave SIGNOFF PASS with 27 checks passed and
the figures of S7: setup +37.7 ps, hold +10.0 ps, 7.729 mW at the virus and
a drop of 0.64%.
