..
   ===========================================================================
   block_place_4.rst  Block to GDS and its sign-off, runs P9 to P17, B1 to B4
   ===========================================================================

===================================
Block layout to GDS and sign-off
===================================

These runs took the block from the placement of run P7 (Column store in the
tiles and layout) through the clock tree, global and detailed routing, a
timing ECO and GDS, and then through the whole sign-off. The layouts ran
with ``make block-final`` (and ``make block-grt`` or ``make block-route``
for the runs that stopped earlier) with 10 or 12 threads. The tile under
them is the layout of run T5 (Tile sign-off, runs T5 and S7), M6 left to
the top over the whole tile.

1 Layouts
=========

The runs are given in the table below. "Post-tree route" is the global
route after the clock tree, in gcell edges over their adjusted capacity;
"DR" is the detailed router's violation count at its end. Setup is the
flow's slack at the slow corner after detailed routing.

=====  ==========================  ============  =========  ==========  ==================================
Run    Stage reached               Post-tree     DR         Setup ps    Change before the run
                                   route
=====  ==========================  ============  =========  ==========  ==================================
P9     global route                6,006 edges   -          -           M6 left to the top over the whole
                                   (21% of the                          tile; placement route 22,922
                                   die)
P10    detailed route              -             52,653     -           Global route allowed to end
                                                                        congested, no repair after it
P11    detailed route              8,570 edges   49,659     -           M6 wire RC for the top's signals,
                                                                        layer reserves
P12    detailed route              13,643 edges  92,697     -           Four merge stages a column, in
                                                                        the central channel
P13    GDS                         5 edges       0          -49.1       Merge stages in bands of the
                                                                        vertical channels
=====  ==========================  ============  =========  ==========  ==================================

P9. With M6 over the whole tile the router's M6 resource rose from 946,545
to 1,354,577 and the placement-stage route fell from 83,733 to 22,922 edges.
After the tree the global route still left 21% of the die congested with
6,006 edges short, and the repair that the flow runs after global routing
then added 128,125 buffers, which took the overflow to 7,194,369. The block
flow now skips that repair and lets global routing end congested
(``SKIP_INCREMENTAL_REPAIR``, ``-allow_congestion``), so that detailed
routing shows where the wires do not fit.

P10. Detailed routing ended with 52,653 violations, in the central channel
on M2, M4, M6 and M7. Of the top's 53,954 cells, 22,192 were buffers, most
of them repeaters of the column inputs: each column's input was the OR of
all eight tiles' switch input registers in one module, so every 131-bit
flit bus ran the block's width along the central channel to eight sinks.

P11 estimated the top's signal wires with M6's resistance and capacitance
instead of the platform's default and set the layers' reserves to 0.50 on
M2, 0.30 on M3, 0.25 on M4 and M5, and 0.15 on M6 and M7. Buffers fell to
27,826 and the post-tree route to 8,570 edges short, but detailed routing
still ended with 49,659 violations in the central channel.

P12 split each column's merge into four stages, one over each tile column,
each ORing its two tiles' flits into the parts from beyond it (RTL commit
"Merge each column's input in four stages, one per tile column"), but kept
the stages in the central channel. The channel then held 32 stages and
their wiring, and the post-tree route left 13,643 edges short and detailed
routing 92,697 violations.

P13 placed each merge stage in a band of the vertical channel east of its
tile column, beside the route queues of its two tiles: the even columns,
whose slots are in the bottom row, in four bands below the grant stages, the
odd columns in four above. Each column's parts then cross the block at their
own height over the tiles' M6. The post-tree route left 5 edges one track
short, with M6 60.4% used, and detailed routing ended with no violation.
Repair added 23,080 buffers. The flow's setup slack at the slow corner was
-151.6 ps with ``scan_en`` free and -49.1 ps in the functional mode, with
hold +2.4 ps at the fast corner. From placement to GDS the run took 7
minutes.

P14 to P17 followed sign-off run B2 (section 3), each from the floorplan,
and are given in the table below. "DR" is the violation count of detailed
routing where it was stopped or ended.

=====  ====================  =========  ===============================================
Run    Stage reached         DR         Change before the run
=====  ====================  =========  ===============================================
P14    GDS                   0          M8 and M9 pairs (1.6 um) every 12 um, a
                                        quarter of the bump pitch
P15    detailed route,       28 to 59   M8 and M9 pairs of 2.0 um every 8 um; tree
       stopped after 27 min             repair split into setup with scan_en at 0 and
                                        hold with it free, setup margin 10 to 30 ps;
                                        scan ports' hold timed in the flow
P16    clock tree,           -          As P15 without the flow's scan port hold;
       stopped                          identical to P15 up to the tree
P17    detailed route,       6 to 23    P14 with the 2.0 um pairs every 8 um alone
       stopped after 30 min
=====  ====================  =========  ===============================================

In P15 and P17 the violations, most of them M6 spacing and shorts, lay at
the south edge of vertical channel 3 (x = 280 to 320 um, y = 0 to 40 um)
and, in P17, at the north edge above it, where the links of tiles 2 and 3
and a group of 30 scan ports enter. In P13 and P14 detailed routing ended
with none. The placements differed from P14's from the tree on (3,762
repair buffers in P17 against 2,901), and why the grid above M7 moved them
was not found. P14, with the ECO E4, is the layout that was signed off
(run B4).

2 Timing ECO
============

The routed block is repaired by a scripted ECO stage (``flow/block/eco.tcl``,
``make block-eco``) that reads the routed database, holds ``scan_en`` at 0
for setup, sizes and swaps thresholds only, adds hold buffers where hold is
short, places the changed cells with every unchanged cell locked, and routes
again. A first version that also buffered for slew and capacitance added
4,239 cells to the routed channels, and detailed routing then left 70
shorts, so the ECO no longer buffers for setup. The ECO runs are given in
the table below, with the flow's own figures after the ECO.

=====  ======  =================  ===============  ============  =====  ===========================
Run    Layout  Margins ps         Setup ps         Hold ps       DR     Change
                                  (before, after)
=====  ======  =================  ===============  ============  =====  ===========================
E1     P13     setup 10, hold 0   -49.1, +7.6      +2.4          0      First ECO, sizing only
E2     P13     setup 30, hold 10  -49.1, +26.0     +10.0         0      Hold at both corners with
                                                                        scan_en free, 196 hold
                                                                        buffers
E3     P14     setup 30, hold 10  -85.7, +0.5      +10.1         0      As E2, on the layout with
                                                                        the denser M8 and M9 grid
E4     P14     setup 30, hold 10  -85.7, +0.5      -25.3, +10.1  0      Hold judged and repaired
                                                                        with the scan ports'
                                                                        exceptions taken off
=====  ======  =================  ===============  ============  =====  ===========================

E4's hold before the ECO is -25.3 ps once the scan inputs' paths are
timed (scan_in[118] to the SI pin of a column buffer flop); E1 to E3 did
not see them.

An ECO that let the repair spend more area on each step of slack
(``set_opt_config -area_per_period 20``) resized 32,104 cells on P14 and
left detailed routing with violations still falling after 8 minutes; it
was stopped and is not used.

3 Block sign-off runs
=====================

The block's sign-off runs are given in the table below. Each is ``signoff
run signoff/brezice_mcr.toml`` with 6 to 8 jobs, on the tile layout of run
T5 and its views.

=====  ==============  =================================================================
Run    Layout          Result
=====  ==============  =================================================================
B1     P13, no ECO     Whole run. Setup -54.4 ps (124 of 16,375 endpoints), shift hold
                       -3.7 ps at the slow corner, crossings and power stopped (see
                       below), and 12 checks failed only on stale rows of
                       ``signoff/pending``.
B2     P13 with E1     Whole run: 26 passed; failed slack, ir, levels, record.
B3     P14 with E3     ``--only power,ir,slack``: slack and ir failed.
B4     P14 with E4     Whole run, ``--record``: 26 passed; failed slack, ir, levels.
B5     P14 with E4     ``--only power,ir``, each tile at 7.729 mW: ir open (listed).
=====  ==============  =================================================================

B1 reported ``scan_in`` and the sticky error flags as unlisted crossings,
and the power check stopped because the bench loads the route tables with
``ring_clk`` faster than its 10 ns period. The block's sign-off
configuration now lists the scan inputs (deselected by ``scan_en`` in the
functional mode) and the flags (read through the ring agent's two-stage
synchroniser), and the power workload loads the tables at 10 ns
(``+load_ring_ns=10``).

B2 passed lock, placement, size, structure, grid, design (14 items),
crossings, equiv, macros, parasitics, electrical, corners, rtl, bench (15
items), coverage, lvs, routing, gatesim (22 items), power, exceptions,
clocks, constrained, sdc, drc, mutants and goals. Its misses::

    fail setup/func/SS: -0.009764 ns (at least 0),
        u_switch.g_tile[4].u_route_queue.target[6]$_DFF_P_/QN to u_tile3/fifo_write[7];
        5 of 16375 endpoints miss, by 0.03298 ns in all
    fail hold/shift/SS: -0.00374 ns (at least 0), scan_in[116] to
        u_switch.g_column[2].u_slice.u_buffer.data_out[58]$_DFF_P_/SI;
        5 of 16501 endpoints miss, by 0.008296 ns in all
    fail drop/VDD: 4.8904 % (at most 1.6), 34.2 mV at rebuffer21339 (394.848, 48.33)
    fail drop/VSS: 5.1953 % (at most 1.6), 36.4 mV at rebuffer21411 (394.686, 53.46)
    fail mcr_tile: no run of its own has judged this GDS
    ERROR record

The setup miss is the flit path from a route queue through the four merge
stages of column 6 into tile 3's store, 17 ps below the flow's +7.6 ps;
hence the 30 ps margin of E2. The shift hold miss is on a scan input: the
flow's constraints made the scan inputs false paths in the functional mode,
so no repair saw them, and the ECO had judged hold at the fast corner only.
The top's power at the virus was 55.6 mW. Its drop rose to the east edge
and in the vertical channels, where the merge stages and their repeaters
lie, and even under the M8 straps on the bump rows it was 12 to 20 mV, so
most of the drop was on the M8 and M9 mesh, whose pairs met a bump of their
own rail only every 96 um. The levels check failed because the tile's run
had been written to a folder of another name; the record had no row.

P14 took M8 and M9 pairs to every quarter of the bump pitch (12 um). B3 on
it gave::

    fail setup/func/SS: -0.002964 ns (at least 0),
        u_switch.g_tile[4].u_route_queue.flit[36]$_DFF_P_/QN to
        u_switch.g_column[6].u_slice.u_buffer.data_out[36]$_DFF_P_/D; 8 of 16375 endpoints miss
    fail hold/shift/SS: -0.0198 ns (at least 0), scan_in[118] to
        u_switch.g_column[3].u_slice.u_buffer.data_out[75]$_DFF_P_/SI; 9 of 16501 endpoints miss
    fail hold/shift/TT: -0.007224 ns (at least 0), scan_in[118] to ...; 5 of 16501 endpoints miss
    fail drop/VDD: 2.5819 % (at most 1.6), 18.1 mV at rebuffer6086 (395.118, 62.37)
    fail drop/VSS: 2.6333 % (at most 1.6), 18.4 mV at rebuffer14991 (192.564, 112.32)

The drop halved, and no longer rose and fell with the distance from the M8
straps, but it stayed at 7 mV or more over the whole die. The hold misses
on the scan inputs remained, since the flow still did not time them, and
the routed setup before the ECO was -85.7 ps.

4 Flat timing of the B2 layout
==============================

``make block-flat-timing`` on the layouts of B2 and of the tile's run S8
(each level's final netlist and parasitics, the tiles by ``-path``) first
failed hold at the fast corner by 39.5 ps (2,580 ps in all), on the ring
commands that cross from ``ring_clk`` to ``clk`` inside each tile, which
the block's constraints did not declare asynchronous. With the tile's own
crossing exceptions read after the mode constraints
(``constraints/brezice_mcr_flat.sdc``), the result was::

    func, slow:  setup slack: worst -11.7 ps, total negative -38.3 ps
    func, fast:  hold slack: worst 1.9 ps, total negative 0.0 ps
    shift, slow: setup slack: worst 177.9 ps, total negative 0.0 ps
    shift, fast: hold slack: worst 1.9 ps, total negative 0.0 ps
    skew clk block 58538 registers, spread 45.7 ps (slow), 37.2 ps (fast)
    skew clk u_tile0 .. u_tile7, spread 27.9 ps (slow), 19.6 ps (fast)
    skew ring_clk block 1494 registers, spread 17.3 ps (slow), 13.3 ps (fast)

5 Sign-off run B4
=================

B4 is ``signoff run signoff/brezice_mcr.toml -j 10 --record`` on the layout
of P14 with the ECO E4, rebuilt by ``make block-final`` from the committed
scripts. It passed lock, placement, size, structure, design (14 items),
grid, crossings, macros, parasitics, electrical, corners, rtl, bench (15
items: flit_permille 990, first_branch_cycles 12), equiv, coverage, lvs,
routing, gatesim (22 items), power (55.4 mW at the virus), exceptions,
clocks, constrained, sdc, mutants, drc and goals, and wrote its figures to
``runs/signoff.csv``. Its misses::

    fail setup/func/SS: -0.003104 ns (at least 0),
        u_switch.g_tile[4].u_route_queue.flit[55]$_DFF_P_/QN to
        u_switch.g_column[6].u_slice.u_buffer.data_out[55]$_DFF_P_/D;
        8 of 16375 endpoints miss, by 0.01429 ns in all
    fail drop/VDD: 2.5819 % (at most 1.6), 18.1 mV at rebuffer6086 (395.118, 62.37)
    fail drop/VSS: 2.6331 % (at most 1.6), 18.4 mV at rebuffer14991 (192.564, 112.32)
    fail mcr_tile: no run of its own has judged this GDS
    SIGNOFF FAIL brezice_mcr (not signed off): 26 passed; failed: ir, slack, levels

Hold passed at every corner in both modes (worst +9.0 ps). Coverage was
98.8% of lines and 97.3% of branches. The mutants check passed at 90% (27
of 30) and 85% of the control mutants, with these survivors, which have no
better test yet::

    survivor 0 (all): rtl/tile/mcr_ring_node.v:279: 'send_count == 2'd2' inverted
    survivor 3 (all): rtl/tile/mcr_branch_queue.v:207: core_rst_n stuck at 1 in 'send[index] <= 3'd0'
    survivor 9 (all): rtl/top/mcr_grant_stage.v:81: request_valid[3] stuck at 0 in 'request_valid[v] & queue_full'
    survivor 96 (control): rtl/tile/mcr_ring_node.v:180: 'if (!core_running_sync)' inverted
    survivor 98 (control): rtl/tile/mcr_route_table.v:34: write_enable inverted
    survivor 109 (control): rtl/tile/mcr_split_engine.v:180: core_rst_n inverted in 'waiting_count[vc] <= 2'd0'

DRC ran on 160 of the die's 800 windows, as the tool draws them.

The levels miss is the tile's GDS, not its layout: the tile's GDS was
written again from the same database after run S8, with a new date in its
header, so S8 no longer judged the file that the block merges. The tile's
run S9 on that file follows in section 8. The block's IR run gave each tile
no power of its own (``u_tile0`` to ``u_tile7`` at 0 W in its power list),
so the drop at the top and at the tile placements counts only the top's
55.4 mW. The tool's help gives a hardened block's own run as the default
source of its power, and that run was not found for this GDS (the levels
miss), which is the likely reason; it was not confirmed.

6 The project's own checks on B4
================================

The checks below ran on the layouts of B4 (block) and S8 (tile), after
``make`` targets of their own; each was also seen to fail on its bad input
(the ``-fault`` targets).

==========================  ============================================  ==========================
Check                       Result                                        Bad input
==========================  ============================================  ==========================
block-flat-timing           func SS setup -2.8 ps (12.3 ps in all),       skew limit 5 ps: FLAT FAIL
                            FAIL; func and shift FF hold +6.5 ps; shift   with 11 misses
                            SS setup +177.9 ps; clk skew 56.1 ps across
                            the block (SS), 27.9 ps in each tile (SS),
                            19.6 ps (FF); ring_clk 16.5 ps across the
                            block
block-ir-placements         top 2.58% VDD, 2.63% VSS against 2.4%,        limit 0.1%: 18 placements
                            FAIL; tile placements 0.85% to 1.34% (top's   or rails over
                            share 0.22% to 0.72% plus the tile's own
                            0.64%); maps in
                            ``runs/images/block_ir_*_b4``
block-vt-mix, tile-vt-mix   SLVT 16.8% of the top's cells, 23.6% of the   half the LVT cells made
                            tile's, 22.0% over the block, flops and       SLVT: 61.8%, FAIL
                            clock cells LVT: PASS
block-scan-shift            128 chains, 60,032 flops: PASS                tile chain 4 and top chain
                                                                          100 cut: 9 chains fail
tile-scan-shift             12 chains, 6,635 flops: PASS                  chain 4 cut: 1 chain fails
==========================  ============================================  ==========================

The flat setup miss is the same flit path as B4's. Flat hold (+6.5 ps) is
below the tile's own +10.0 ps, by about the 4 to 6 ps that the sign-off
tool's closing notes give for hold inside a block timed flat. The
per-placement drops are low for the reason given in section 5.

7 Drop with the tiles' own power (run B5)
=========================================

The block's configuration now gives each tile its own virus power from the
tile's runs S7 and S8, 7.729 mW (``macro_mw.mcr_tile``), and run B5
(``--only power,ir``) repeated the power and drop on the layout of B4. The
block drew 117.2 mW (55.4 mW before)::

    fail drop/VDD: 3.2113 % (at most 1.6), 22.5 mV at rebuffer6086 (395.118, 62.37)
    fail drop/VSS: 3.1971 % (at most 1.6), 22.4 mV at rebuffer14991 (192.564, 112.32)

``make block-ir-placements`` on B5 and the tile's run S8, against 2.4% at
the virus power for the sum of the two levels' drops::

    top      VDD  top  3.21%  tile  0.00%  total  3.21%  over
    top      VSS  top  3.20%  tile  0.00%  total  3.20%  over
    u_tile0  VDD  top  1.10%  tile  0.64%  total  1.74%  ok
    u_tile3  VDD  top  1.54%  tile  0.64%  total  2.18%  ok
    u_tile7  VSS  top  1.61%  tile  0.62%  total  2.23%  ok
    (the other placements lie between) IR FAIL 2 placements or rails over the limit

Every tile placement is within 2.4%, and the top's channels are not. The
maps are ``runs/images/block_ir_*_b5.png``. The worst places are the east
edge, 35 um beyond the last bump column, and the vertical channels, where
the merge stages and their repeaters lie.

8 Tile run S9 and the block's levels check
==========================================

``signoff run signoff/mcr_tile.toml -j 7`` on the tile GDS that the block
merges gave SIGNOFF PASS mcr_tile, 28 checks passed, with the figures of S7
and S8 (setup +37.7 ps, hold +10.0 ps, 7.729 mW). ``signoff run
signoff/brezice_mcr.toml --only levels`` then passed (1 of 1 item). The
block's other checks were not run again after S9; its last whole run is
B4.
