..
   ===========================================================================
   integration.rst    Chip integration notes for Brezice-MCR
   ===========================================================================

===================================
Brezice-MCR integration notes
===================================

Brezice-MCR is handed to chip integration as one hard block, ``brezice_mcr``,
of 395.604 um by 192.24 um in ASAP7, containing eight placed copies of the
hardened tile ``mcr_tile`` of 84.24 um square. It takes eight credit-based
input links on its south edge and drives the chip's eight 128-bit column
buses on its north edge. Its ports and protocols are given in the
Brezice-MCR interface specification, and its floorplan, power grid, clocks
and budgets in the Brezice-MCR specification.

The views of release 1.0 come from the release run R1, ``make signoff``
from a clean checkout of commit a5086aa, which gave SIGNOFF PASS at both
levels with the release bars (run record of R1). Its layouts are the block
layout of run P19 with its timing ECO E5 and the tile layout of run T5,
file for file as block sign-off run B6 and tile sign-off run S10 judged
them, the block's GDS written without header dates. The figures below name
B6 or S10, and hold for R1 except the block's virus power, 118.0 mW in R1
against 117.95 mW, and the top's VSS drop at 1.25 times the virus power,
1.72% in R1 against 1.73%. The block is nevertheless not signed off,
because the top's share of M6 over the tiles misses its floorplan target
and is listed open (section 10).

Since release 1.0 each column's output register and place tags have moved
from the top into the tile that holds the column's slots. The tile has four
more ports and a thirteenth scan chain, 21 more pins in all, and the block's
scan bits are numbered again (section 8). The block's pins and their
functions are otherwise unchanged. The layouts of this RTL give SIGNOFF
PASS, without the release bars: the tile's layout T6 in run S34 and the
block's layout P65 in run S40 (setup +1.0 ps, hold +5.0 ps, virus power
121.3 mW, top's drop 1.27% on VDD and 1.21% on VSS). ``make handoff`` now
collects the views of these two runs, and passed its check on them. The
figures in the sections below are still those of R1, B6 and S10; they were
not measured again on S34 and S40, and each section names what the change
alters.

1 Hand-off
==========

1.1 Contents
------------

``make handoff`` collects each level into a folder of its own,
``build/handoff/mcr_tile`` and ``build/handoff/brezice_mcr``, and lists
every file in ``build/handoff/MANIFEST.csv``. The target builds nothing. It
takes the layouts, views and sign-off outputs as they stand and fails when a
file is missing, is older than the layout that it describes, or differs from
the file that the sign-off run read. The hand-off therefore carries the
layouts that the last sign-off runs judged, R1 for release 1.0, or is not
written.

The files of each level are given in the table below, with NAME standing for
``mcr_tile`` or ``brezice_mcr``. Section 2 describes how to read each one.

==============================  ==============================================  ==================================
File                            Content                                         Written by
==============================  ==============================================  ==================================
``NAME.gds``                    Final layout, the block's with the tile merged  Layout flow, the file that sign-off
                                in                                              judged
``NAME.lef``                    Abstract: outline, pins and obstructions        Layout tool, from the final
                                                                                database
``NAME_slow.lib``               Timing models of the routed level at the slow,  Layout tool, one session a corner
                                typical and fast corners, with
                                ``NAME_typical.lib`` and ``NAME_fast.lib``
``NAME_views.sdc``              Constraints that the timing models were         Make rule of the views
                                written from
``NAME.v``                      Final Verilog netlist with the scan chains      Final step of the layout flow
                                stitched
``NAME.odb``                    Final layout database, in the layout tool's     Final step of the layout flow
                                own format, which OpenROAD does not read
``NAME_SS.spef``                Parasitics of the final layout at the slow      Sign-off's extraction
                                corner, with ``NAME_TT.spef`` and
                                ``NAME_FF.spef`` for the typical and fast ones
``sdc/``                        Constraints of each mode (``NAME_func.sdc``,    Committed, as sign-off read them
                                ``NAME_shift.sdc``) and the file that both
                                source (``NAME_common.sdc``)
``power/``                      Activity and power of the virus workload        Sign-off's power check
``ir/``                         Static drop solve of each rail                  Sign-off's drop check
``ir_placements/``              Drop at each tile placement and at the top,     ``make block-ir-placements``
                                with a map of each placement and rail (block
                                only)
``signoff_report.json``         Verdict, figures and the hashes of every input  Sign-off
                                of the level's sign-off run
==============================  ==============================================  ==================================

1.2 Manifest
------------

``MANIFEST.csv`` has one row for every file of the hand-off, with the
columns given in the table below. The check at the end of ``make handoff``
fails when a file in the folder is not listed, when a listed file is
missing, or when a size differs.

==========  ===================================================================
Column      Content
==========  ===================================================================
``file``    Path in the hand-off folder
``level``   ``mcr_tile`` or ``brezice_mcr``
``run``     S34 or S40, and S40+S34 for the drop maps, which rest on both runs
            (release 1.0: S10, B6 and B6+S10)
``commit``  Commit of the repository at collection
``tree``    ``clean``, or the number of paths with uncommitted changes
``sha256``  Hash of the file
``bytes``   Size of the file
``basis``   Why the file belongs to the run: ``judged`` (its hash is among the
            inputs of a sign-off report), ``final step``, ``view``, ``copy``,
            ``sourced by a mode SDC``, ``sign-off output``, ``sign-off report
            figures`` or ``drop check``
``source``  Path of the file in the repository's build folder
==========  ===================================================================

2 Reading the views
===================

2.1 GDS
-------

``NAME.gds`` is the level's final layout, streamed with the platform's
layer map. The tile's GDS carries every pin as a labelled shape on the pin
datatype and also drawn on its metal, and it is written without header
dates, so the same layout always gives the same file. The block's GDS has
the tile's GDS merged in and is complete down to the standard cells. Rows
are filled with fill and decap cells. Neither level has metal fill or a
seal ring.

2.2 LEF
-------

The block's abstract (``brezice_mcr.lef``) has the outline of the die and
obstructs M1 to M9 over all of it, so the chip routes no wire over the
block. In the abstract of layout P19 with ECO E5 the signal pins of the
north and south edges are on M3, M5 and M7, and those of the east edge on
M4. Their places along each edge are given in the Brezice-MCR
specification, section 6.4. The supply pins that the chip connects to are
the M9 straps under the bumps (section 5).

The tile's abstract (``mcr_tile.lef``) is the file that block sign-off read
for the tile. It obstructs M1 to M5 over the whole tile and has no M6
obstruction. Its VDD and VSS pins are the tile's 19 pairs of M6 straps
(Brezice-MCR specification, section 6.2), so the top's M6 wires may run
anywhere over the tile between the strap pins. Its 633 signal pins lie on
M4 on the west and east edges and on M5 on the north edge. The current RTL
has 654, with ``fifo_load``, ``fifo_tag_write``, ``fifo_tag_in``,
``fifo_tag_out`` and a thirteenth scan input and output on the north edge.
``make tile-views`` fails when the abstract obstructs M6 or the routed tile
has a signal wire on M6. The chip places only the block. It needs the tile's
views to read the block's netlist with its hierarchy, or to time the block
flat.

2.3 Liberty
-----------

The Liberty views are timing models of the routed level, written by the
layout tool's timing model writer. Each corner is written in a session of
its own with only that corner's cell libraries loaded, because with several
corners loaded every view would take the slow corner's clock-to-output and
hide hold misses at the level above. The block's session of a corner also
reads the tile's view of the same corner. Each session reads the final
database, the flow's own extraction of it and then ``NAME_views.sdc``, with
propagated clocks and no source latency. The constraints are read after the
parasitics, as sign-off reads them, because each port budget counts from
the mean clock arrival that is measured when the constraints are read.

``NAME_views.sdc`` is the shift mode's constraints followed by the common
constraints without their ``set_driving_cell`` and ``set_timing_derate``
lines. The writer would count a driving cell on the clock port into every
arc. The shift mode keeps both the functional and the scan arcs, and
``scan_en`` is left free, as in the layout flow. Each view holds the setup
and hold arcs of the inputs, the clock-to-output arcs, the combinational
arcs of the tile's column store (``fifo_in``, ``fifo_read`` and
``fifo_empty`` to ``fifo_out``), the clock tree insertion from each clock
pin, and the minimum period and pulse width of each clock. It holds no
internal path and no power data (section 2.7 gives the power). The tile of
the current RTL has no combinational arc, because ``fifo_out`` and
``fifo_tag_out`` come from the column store's output register.

The views are written without the derate. Sign-off times each level with
the 5% early and late derate of section 3, and the level above applies its
own derate to a view's clock-to-output arcs, which come out the same with
or without it. The setup and hold arcs fold in the level's own paths behind
each input and its own capture clock, which no derate of the level above
reaches, so a view without the derate reads each input's checks smaller
than flat timing of both levels does. At the slow corner the tile's view
written with the derate (``mcr_tile_slow_derated.lib``, layout T6) has
setup arcs 11.2 ps larger at the median (5.3 to 24.9 ps) and hold arcs
11.3 ps larger (5.3 to 13.7 ps), with every clock-to-output arc the same.
Block sign-off times the tiles by the views without the derate. The block's
routed repair times them at the slow corner by the derated view, and the
project's flat timing check times both levels flat. A chip that times the
block by its views should allow the same on the block's inputs that reach
a tile, such as the links. The views also leave out two other things that
sign-off's timing of the level has:

- Exceptions written with ``-through`` or ``-to``, which the writer warns
  that it drops. These include the 1.0 ns bounds between ``clk`` and
  ``ring_clk``, so an arc that such a bound covers, such as one from a
  ``clk``-timed input to a ``ring_clk`` register, can read tighter in a
  view than in the level's own timing.
- The via resistances, which the flow's own extraction lacks and
  sign-off's includes (section 2.5).

After writing its view, each session times both modes with ``scan_en`` held
by case analysis, as sign-off does, and prints the worst setup and hold
slack of each mode in its log. The shift mode is timed on
``NAME_views.sdc`` with ``scan_en`` at 1. The functional mode is timed on
the functional constraints, made in the same way without driving cells and
derates, with ``scan_en`` at 0. No path from ``scan_en`` is reported,
because neither mode times a change of it. These figures only check the
session. They lack the derate and the via resistances, and sign-off's own
figures are those of section 3.

The views of release 1.0 were written with the derate in force, and their
sessions timed the shift mode with ``scan_en`` free. The tile's views of
R1 and of run R2 come from the same tile layout and differ only by the
derate: at the slow corner R1's setup checks are 10.0 ps larger at the
median (4.3 to 13.2 ps), its hold checks 10.6 ps (4.0 to 13.8 ps) and its
minimum periods 45.9 to 47.6 ps, while the clock-to-output arcs are the
same. The block's slow view written again from R1's layouts without the
derate gave setup and hold checks 21.5 and 22.2 ps smaller at the median
and minimum periods 48.2 to 50.4 ps shorter (run record of R2).

2.4 Netlist
-----------

``NAME.v`` is the final Verilog netlist, written by the flow's final step
from the ECO's database. The block's netlist is a single module,
``brezice_mcr``, with the eight tiles as instances ``u_tile0`` to
``u_tile7`` of ``mcr_tile``, whose own netlist is the tile's ``mcr_tile.v``.
Both hold the stitched scan chains, the clock gates and the clock tree
buffers. Fill, tap and decap cells and the supply connections are left out.

2.5 SPEF
--------

``NAME_SS.spef``, ``NAME_TT.spef`` and ``NAME_FF.spef`` are the parasitics
that sign-off extracted from the final layout for its slow, typical and
fast timing, with the kit's extraction rules and the platform's via
resistances. ASAP7 has one set of rules, so the three files hold the same
extraction (280.26 pF of wire capacitance at each corner in B6, and
53.99 pF in S10). The block's files cover the top's nets, with each tile as
an instance. Flat timing reads the tile's file once for each instance with
``read_spef -path``, as the project's flat timing check does. The Liberty
views were timed on the flow's own extraction, which is not handed off.

2.6 SDC
-------

``sdc/NAME_func.sdc`` and ``sdc/NAME_shift.sdc`` are the constraints of the
functional and shift modes, as sign-off read them. Each sets the mode and
sources ``sdc/NAME_common.sdc``, which holds the clocks and uncertainties,
the case analysis on ``scan_en``, the drivers, loads and derates, the port
budgets and the bounds of the crossings, arranged by clock and interface.
Times are in ps and loads in fF, and every exception has its reason in a
comment beside it.

The common file sources the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, which is not part of the hand-off. That procedure gives
each budget a ``-clock`` and, after the clock tree, a ``-reference_pin``, so
that the budget counts from the mean arrival of the clock at the level's
registers at every corner. A session without it must provide the same.
With ``-clock`` alone the budgets would count from the clock pin, 0.36 ns
earlier at the slow corner in B6 (section 6).

2.7 Power and activity
----------------------

``power/`` holds the level's power at the virus workload as sign-off
measured it, at the typical corner in the functional mode, on the final
netlist with the extracted parasitics. The workload is the testbench's
virus run (``test=virus``, seed 1), in which all eight tiles send
back-to-back broadcasts to all 64 outputs with the payload inverting every
flit. At the block the route tables are first loaded at the ring's own
10 ns period. The files are listed in the table below.

=========================  ====================================================
File                       Content
=========================  ====================================================
``activity.tcl``           Toggle rate and high probability of every pin, from
                           the workload run
``bench.log``              Log of the workload run, with its figures
``instances.tsv``          Internal, switching, leakage and total power of every
                           instance, in W
``unannotated.txt``        Pins that the run left without activity
``power.log``              Log of the power session
``virus_power.txt``        Level, run, workload, window and the power figures
                           of the sign-off report
=========================  ====================================================

The measured power is given in the table below. At the block each tile is
counted at the power of its own run, 7.729 mW, and not at the activity that
it sees in the block's run.

=============  =================================  ==========  =========  =========
Level, run     Window                             Total       Clock      Leakage
=============  =================================  ==========  =========  =========
Block, B6      3,000 ns of the virus phase        117.95 mW   4.31 mW    0.31 mW
               (169,420 to 172,420 ns of the      (61.83 mW
               run)                               the tiles)
Tile, S10      The whole run, 3,249.52 ns         7.729 mW    1.27 mW    0.108 mW
=============  =================================  ==========  =========  =========

2.8 Drop
--------

``ir/`` holds sign-off's static drop solve of each rail at the virus power:
the solver's log, the voltage at every cell terminal (``VDD.voltage.csv``,
``VSS.voltage.csv``) and the current in every grid segment
(``VDD.current.csv``, ``VSS.current.csv``). Sign-off does not judge current
density.

``ir_placements/`` (block only) holds the result of ``make
block-ir-placements`` on B6 and S10. For each placement the check adds the
tile's own drop at each cell, solved at the tile's M6 pins, to the top's
drop at that tile's supply terminal, solved from the bumps. Its report
``ir_placements.rpt`` gives every placement and rail at the virus power and
at 1.25 times it, and its maps (one for each placement and rail, and two
for the top's own cells) show the drop at 1.25 times the virus power on one
scale from 0 to 3% (21.0 mV), with the tile's outline, the rail's bumps
and the worst point. A placement's map is drawn as placed, so the tiles of
the top row are mirrored. Section 5 gives the figures.

3 Corners and derates
=====================

Sign-off times every mode at three corners, each with its own cell
libraries and the parasitics of section 2.5. The corners and their use are
given in the table below. They are the sign-off command's ASAP7 corners.
The limits files and configurations in ``signoff/`` set the clocks, the
budgets and the drop limits and name no corner.

==========  ======================  ==========================  ===================================
Corner      Liberty view            Process, supply, junction   Sign-off uses it for
==========  ======================  ==========================  ===================================
Slow        ``NAME_slow.lib``       SS, 0.63 V, 100 C           Setup and hold in both modes. The
                                                                specification's timing targets.
Typical     ``NAME_typical.lib``    TT, 0.70 V, 25 C            Setup and hold in both modes, clock
                                                                pin slew, power and drop
Fast        ``NAME_fast.lib``       FF, 0.77 V, 0 C             Setup and hold in both modes. The
                                                                specification's hold target.
==========  ======================  ==========================  ===================================

On-chip variation is a 5% derate, early and late, on cell and net delays.
The common constraints of each level set it (0.95 early and 1.05 late on
cells and nets), sign-off requires it there, and sign-off applies it at
every corner and mode. The tile instances have views at all three corners,
so at the block they take the same 5%. The setup and hold uncertainties of
30 ps and 10 ps come on top. The Liberty views are written without the
derate, and section 2.3 gives what that leaves out of their check arcs.

The worst slacks of B6 and S10 at each corner are given in the table below,
in ps.

============  ==========  ============  =============  ===========  ============
Level, run    Corner      Setup, func   Setup, shift   Hold, func   Hold, shift
============  ==========  ============  =============  ===========  ============
Block, B6     Slow        +4.2          +433.8         +11.7        +9.0
Block, B6     Typical     +149.3        +584.2         +12.6        +12.4
Block, B6     Fast        +210.3        +666.2         +9.4         +9.4
Tile, S10     Slow        +37.7         +189.9         +20.4        +14.4
Tile, S10     Typical     +88.0         +431.9         +17.5        +17.5
Tile, S10     Fast        +104.6        +562.2         +10.0        +10.0
============  ==========  ============  =============  ===========  ============

Block sign-off times the tiles by their views. Flat timing of the whole
block with both levels' sign-off netlists and parasitics (``make
block-flat-timing`` on B6 and S10) gave +3.4 ps of setup at the slow corner
in the functional mode and +7.0 ps of hold at the fast corner in both
modes.

4 Layers over the block and the tiles
=====================================

The chip routes nothing over the block (section 2.2). Inside it the tiles
and the top share the layers as given in the table below, which follows
the Brezice-MCR specification, section 6.6.

=====  ==========  ==============================  ======================================
Layer  Direction   Tile                            Top
=====  ==========  ==============================  ======================================
M1     vertical    Cells and rails                 Cells and rails in the channels
M2     horizontal  Signals and rails               Signals and rails in the channels
M3     vertical    Signals                         Signals in the channels
M4     horizontal  Signals, west and east pins     Signals in the channels
M5     vertical    Signals, straps, north pins     Signals in the channels
M6     horizontal  Supply straps only, all of      Signals over the whole of every tile,
                   them pins, and a signal         between the tile's strap pins, and in
                   blockage over the whole tile    the channels
M7     vertical    Unused                          Signals and straps, over the tiles and
                                                   in the channels, reaching down to the
                                                   tiles' M6 pins
M8     horizontal  Unused                          Power only
M9     vertical    Unused                          Power only, the bumps' landing
=====  ==========  ==============================  ======================================

The floorplan targets of the specification give the top a third of M6 over
the tiles. The built tile leaves 1,081 of the 1,316 M6 tracks of a cut
across it (82.1%) to the top, as ``make tile-m6-share`` measured on layout
T5. The top's routed wires of layout P19 with ECO E5 cross the busiest cut
through a tile column 2,579 times, against 2,289 tracks that a third of M6
and the two channels would offer, and three attempts at a third did not
route at the placement stage (runs P7, P21 and P22). The target is therefore
listed as missed (section 10). The reasons and the counts are given in the
Brezice-MCR specification, sections 6.2 and 11.4.

5 Bumps and power feed
======================

The block is fed only from bumps on a 48 um grid, with VDD and VSS in a
checkerboard and the first bump centred at (24 um, 24 um) from the block's
origin. Bump (i, j) at (24 + 48i, 24 + 48j) um is VDD when i + j is even
and VSS when it is odd. The die holds 8 columns and 4 rows, 16 bumps of each
net, as given in the table below.

============  ==========================  ==========================
Row y, um     VDD bumps at x, um          VSS bumps at x, um
============  ==========================  ==========================
168           72, 168, 264, 360           24, 120, 216, 312
120           24, 120, 216, 312           72, 168, 264, 360
72            72, 168, 264, 360           24, 120, 216, 312
24            24, 120, 216, 312           72, 168, 264, 360
============  ==========================  ==========================

The chip's bump array must lie on this grid, aligned with the block's
origin and with the same polarity, with pads of 16 um, so that every bump
lands on the block's M9 straps. The M8 and M9 straps are pairs of 1.8 um
straps 1.0 um apart every 6 um, one pair centred on each bump row and
column. On M9 the western strap of each pair is VDD. The block has no power
ring and no other supply pins, and 35.6 um of die lie east of the last bump
column.

Sign-off feeds each bump at ten points, five spread over the pad's height
on each of the two M9 straps of the bump's net that lie wholly under its
16 um pad. The points are the ``power.sources`` of the block's sign-off
configuration, generated by ``scripts/bump_sources.py 395.604 192.24``.
They are ideal sources, so the package, the bumps and any chip grid above
M9 are outside the block's drop. The block's budget is the whole 3% of
0.7 V at 1.25 times the virus power, from the bumps to every cell, shared
between the tile and the top as the Brezice-MCR specification, section
7.1, gives.

The drops are given in the table below, from ``make block-ir-placements``
on B6 and S10. The top's own figures are those of B6, the tile's those of
S10, and a placement's figure is the sum of the top's drop at the tile's
terminal and the tile's own drop at each cell. The figures at 1.25 times the
virus power are the solved drops times 1.25, because static drop is linear
in the load current.

==============================  ==============  ==============  ====================
Part                            VDD, virus      VSS, virus      Worst at 1.25 times
                                power           power           (limit 3%, 21.0 mV)
==============================  ==============  ==============  ====================
Top's own cells                 1.13%           1.38%           1.73% (12.10 mV),
                                                                VSS
Tile's own cells                0.64%           0.62%
Each placement                  1.09% to 1.22%  1.04% to 1.26%  1.57% (11.01 mV),
                                                                ``u_tile7`` VSS
==============================  ==============  ==============  ====================

6 Clocks
========

The block has two clocks, given in the table below with the mean arrival at
the top's registers that block run B6 measured at each corner. Sign-off
counts the top's own registers for this figure.

============  ===================  ==========  ==========  ===============  ======================
Clock         Pin                  Functional  Scan shift  Uncertainty,     Mean arrival (B6),
                                                           setup and hold   slow, typical, fast
============  ===================  ==========  ==========  ===============  ======================
``clk``       Middle of the north  1.0 ns      10 ns       30 ps, 10 ps     359, 266, 214 ps
              edge, M5
``ring_clk``  East edge, M4        10 ns       10 ns       30 ps, 10 ps     265, 199, 162 ps
============  ===================  ==========  ==========  ===============  ======================

The two clocks have no phase or frequency relation in any mode, and the
chip may feed them from unrelated sources. Every crossing between them lies
inside the block, through two-flop synchronisers or the ring node's
handshake, and is bounded at 1.0 ns. The block builds its own trees. The
``clk`` tree runs from the pin down the middle vertical channel to a root
at the centre of the central channel and on to the eight tiles' ``clk``
pins, which the flow's report of layout P19 gave within 9.3 ps of each
other. ``ring_clk`` has a small tree of its own from the east edge. Flat
timing of B6 and S10 gave a ``clk`` skew of 48.6 ps over the whole block
at the slow corner, against a limit of 100 ps.

The core ports' budgets count from the mean arrival of ``clk`` at the
block's registers, and the ring ports' budgets from the ``ring_clk`` pin
(Brezice-MCR specification, section 10.2). The chip's ``clk`` must therefore
reach the block's pin earlier than the chip registers that talk to the
block, by about the arrival in the table above. The Liberty views carry
that insertion as the clock tree path of each clock pin, so a chip timed
with them sees it.

7 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are active low and may be asserted and released asynchronously at the
block's pins, because the top synchronises each in its own domain and
delivers it to the tiles and to its own units through register chains of
equal depth. The chip need not time the reset pins against either clock.
Every reset inside the block is synchronous, so both clocks must run while
either reset is low. The minimum low times, the neighbours that the chip
must reset with each reset and the effect of each reset alone are given in
the table below.

==============  ===============================  ===========================  ===================================
Reset           Minimum low time                 Neighbours reset with it     Effect of this reset alone
==============  ===============================  ===========================  ===================================
``rst_n``       64 cycles of ``clk`` and         Every link sender of the     Flits, bitmaps, branches,
                4 cycles of ``ring_clk``,        eight links and every        requests, grants, credit counts
                whichever is longer. That is     column receiver of the       and error counters are cleared,
                64 ns in the functional mode     eight column buses           and the route tables return to
                and 640 ns in the shift mode.                                 port = group. The ring keeps
                                                                              running and answers a command to
                                                                              a tile "not ready".
``ring_rst_n``  8 cycles of ``ring_clk``         None                         The ring agent and the ring nodes
                (80 ns)                                                       return to idle. A command in
                                                                              flight is lost without a response,
                                                                              and the core domain keeps its
                                                                              state.
==============  ===============================  ===========================  ===================================

The block's credit state assumes empty neighbours. Every link sender and
every column receiver must therefore be in reset whenever ``rst_n`` is low
at the block, and must leave reset no later than ``rst_n`` rises at the
block's pins (Brezice-MCR interface specification, section 2.3). A reset of
the core domain without them is outside the specification. After the reset
a link sender starts with zero credits on every VC and waits for the
block's credits, which come 4 to 16 cycles after ``rst_n`` rises. A column
receiver starts with 8 free places on every output port and VC. The ring
master need not be reset with either reset, but a master that is not reset
with ``ring_rst_n`` must give up its outstanding command, which will get no
response.

A change of a reset pin reaches the registers of all tiles and of the top
at the same edge, the fifth or sixth rising edge of ``clk`` after the
change for ``rst_n`` and the fourth or fifth of ``ring_clk`` for
``ring_rst_n`` (Brezice-MCR top microarchitecture, section 4). Until that
edge after ``rst_n`` falls, the block can still assert ``col_valid`` and
``link_credit`` and still reads ``credit_valid`` and ``col_ready``, which is
harmless because the neighbours are in reset. The
ring agent takes its first byte at the fifth or sixth edge of ``ring_clk``
after ``ring_rst_n`` rises, so the master must start its first frame no
earlier than the cycle that follows the fifth edge. An earlier frame can be
lost.

8 Scan
======

Every flop of the block is a scan flop on one of 128 chains, each from
``scan_in[i]`` to ``scan_out[i]``, on one clock and with at most 600 flops.
The chains of the current RTL are given in the table below. The tiles'
lengths follow from their 6,815 flops, which the stitch divides into chains
of equal count for each clock.

=================  ==========  ============  ============  ============  ==========================
Bits               Level       Clock         Flops a       Output        Pins
                                             chain
=================  ==========  ============  ============  ============  ==========================
13t to 13t + 11    Tile t,     ``clk``       554 or 555    Inverted at   South edge for t = 0 to
                   chains 0                                555           3 and north edge for t =
                   to 11                                                 4 to 7, east of the tile
13t + 12           Tile t,     ``ring_clk``  156           Not           As the tile's other
                   chain 12                                inverted      chains
104 to 115         Top         ``clk``       See below     Inverted at   South edge, spread over
                                                           odd lengths   the width
116 to 126         Top         ``clk``       See below     Inverted at   North edge, spread over
                                                           odd lengths   the width
127                Top         ``ring_clk``  See below     Inverted at   North edge at the
                                                           odd lengths   north-east corner
=================  ==========  ============  ============  ============  ==========================

In run P44 the placement stitched the top's 7,504 flops into chains 104 to
126 of 315 or 316 flops on ``clk`` and chain 127 of 246 on ``ring_clk``. The
block's flops shifted by ``make block-scan-shift`` are not measured yet,
because that layout stopped before its final netlist. Every scan
flop is an ``SDFHx1``, which has only an inverting output, so a chain's
output is its input inverted when the chain holds an odd number of flops.
Every flop takes its data at the rising edge of its clock.

The numbering differs from that of release 1.0, in which each tile had 12
chains on bits 12t to 12t + 11 (11 on ``clk`` of 589 flops and one on
``ring_clk`` of 156) and the top's chains were bits 96 to 127. ``make
block-scan-shift`` then read and shifted 128 chains and 60,032 flops of
tile layout T5 and block layout P19 with ECO E5. The tile gained its
thirteenth chain when the column output register and tags moved into it.

``scan_en`` high selects the shift mode, in which both clocks must run at
100 MHz and stay asynchronous to each other. The scan ports are timed in the
shift mode only, with 3.0 ns outside the block on each side against the
chain's own clock (input delay 0.05 to 3.0 ns and output delay 0 to 3.0 ns),
and in the functional mode they carry a false path. A capture with
``scan_en`` low is timed as the functional mode. ``scan_en`` reaches the
tiles through a buffer tree from the east edge. Its budget is 0.05 to
0.50 ns against ``clk``, but each sign-off mode holds it constant by case
analysis, so
no sign-off run has timed a change of it. The chip's test controller should
therefore leave a change of ``scan_en`` a whole shift period (10 ns) before
the next edge of either clock.

9 Register ring
===============

The route tables are loaded through the register ring, on ``ring_clk``. The
chip's ring master sends three-byte command frames on ``ring_in_*`` and
reads response frames on ``ring_out_*``, with the formats given in the
Brezice-MCR interface specification, section 7. Hop count 0 addresses the
agent, and hop count h from 1 to 8 addresses tile h - 1. The agent takes
one command at a time, so the master waits for each response before it
sends the next command.

Every route table entry resets to port = group, so a block that has not
been loaded sends destination group g to output port g. A table is loaded
by writing addresses 0x00 to 0x3F (minimal ports) and 0x40 to 0x7F (escape
ports) of each tile. A node answers "not ready" while its core domain is in
reset. A master that loads the tables after a reset reads the agent's
identifier (0x4D at address 0x00) to check the ring, and repeats every
command that was answered "not ready". An entry may be rewritten while
traffic runs, and a packet whose splits are in progress may then use either
value. The agent and each tile also hold error counters and flags, listed
in the Brezice-MCR interface specification, sections 7.4 and 7.5, which the
master can poll.

10 Known limits
===============

The limits of the hand-off and what was not checked are given in the table
below.

==========================  ===================================================
Limit                       Detail
==========================  ===================================================
M6 share                    The top's share of M6 over the tiles misses the
                            floorplan target of a third and is listed in
                            ``signoff/pending`` (``tile_m6_share``). The built
                            tile leaves 82.1% to the top (layout T5), and the
                            attempts at a third overflowed at the placement
                            stage with 83,733 (P7), 428,119 (P21) and 343,863
                            (P22) against 31,656 with the built tile (P20).
                            The block is not signed off while this stands.
Setup margin                Block setup holds by +4.2 ps at the slow corner
                            (B6) and by +3.4 ps in flat timing, on flit paths
                            of the top through the merge stages. The margin is
                            small, and any rebuild of the block must time them
                            again.
Top's part per placement    The block's drop solve ties each tile's supply pins
                            at one terminal for each rail, at the tile's
                            centre, so the top's part of a placement's drop is
                            one value for the whole tile. The top's drop along
                            a tile's M6 strap pins is not resolved.
Drop and power              The drop is static, at the virus power, with each
                            tile counted at its own run's 7.729 mW. No dynamic
                            drop was solved and current density was not
                            judged.
DRC                         Sign-off ran the flow's KLayout deck on 160 of the
                            die's 800 windows of 10 um in B6, a fifth, as the
                            tool draws them. It found no violation and left
                            274,860 markers in 15 rules that stock blocks
                            break too unjudged. The other windows were not
                            checked.
LVS                         The kit has no LVS deck. Sign-off held each cell's
                            layout to its library's and traced the GDS's metal
                            and vias to every pin, supplies included. No
                            device was extracted and no transistor netlist is
                            handed off.
Liberty views               They leave out exceptions with ``-through`` or
                            ``-to`` and were timed without via resistances.
                            Those of release 1.0 also carry the 5% derate in
                            their setup, hold, period and pulse width checks
                            (section 2.3).
SDC helper                  The mode constraints need ``at_mean_arrival`` from
                            the sign-off command, which is not handed off
                            (section 2.6).
Layout database             The hand-off has no DEF, and ``NAME.odb`` is in the
                            layout tool's own format. The chip's layout reads
                            the GDS and the LEF.
Scan                        Only shift was simulated, through every chain. No
                            capture was simulated and no test patterns were
                            made.
Whole runs                  ``make signoff`` was not run end to end at this
                            state, and the release sign-off run was not made.
                            The stages were run one by one, as the records of
                            B6 and S10 give.
==========================  ===================================================
