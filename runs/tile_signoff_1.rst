..
   ===========================================================================
   tile_signoff_1.rst   Whole sign-off runs of the tile
   ===========================================================================

============================
Tile sign-off, runs S1 to S3
============================

The first whole run, ``signoff run signoff/mcr_tile.toml`` on the layout of
run F2, passed 24 checks and failed four::

    FAIL  crossings    2479 crossings with no [[crossing]] entry: core_rst_n (clk)
                       to u_ring_node.u_running_sync.stage1 (ring_clk), ...
    ERROR power        power.workload is plusargs, or one of the bench's runs
    ERROR ir           (the same)
    ERROR record       runs/signoff.csv has no row for mcr_tile

All four were configuration faults. The ring node's handshake crossings were
listed by scheme with their reasons (the request and acknowledge as
synchronisers, the core reset status as a reset, the held command and read
value as qualified data), the power workload was named by its run name, and
the second run wrote its figures with ``--record``. The second whole run
(S2), on the layout of run O1, ended with::

    SIGNOFF PASS mcr_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

Its main figures are given in the table below.

==========================  ====================
Figure                      Value
==========================  ====================
Setup slack                 +62.2 ps
Hold slack                  +8.6 ps
Power at the virus run      5.02 mW
Static IR drop              0.46% (3.2 mV)
Cell area                   3,677 um2
Die area                    6,047 um2
Mutants                     passed, 5 survivors
==========================  ====================

The five surviving mutants are in the ring node's response buffer (three),
the split engine's load of an idle VC from the link register, and the
check-bit correction of the SEC-DED decoder. They get better tests, and the
design is not changed for them.

Run S3 repeated the whole run after the ring node gained its second
response slot (commit 1e83d8d), on a layout rebuilt from that RTL, and
passed again::

    SIGNOFF PASS mcr_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

The bench's new cases caught every mutant of S2's survivors, and S3 left no
survivor. Its figures, now in ``signoff.csv``, are given in the table below.

==========================  ====================
Figure                      Value
==========================  ====================
Setup slack, func SS        +44.6 ps
Hold slack, func FF         +9.4 ps
Clock skew                  27.5 ps
Clock slew at TT            31.7 ps
Port skew                   14.7 ps
Power at the virus run      5.58 mW
Static IR drop              0.51% (3.6 mV)
Synthesized cells           16,831
Placed cells with taps      20,521
SLVT share                  23.3% (``make tile-vt-mix``)
==========================  ====================
