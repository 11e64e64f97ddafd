..
   ===========================================================================
   tile_signoff_2.rst   Tile sign-off after the split waits for the tail
   ===========================================================================

=================================
Tile sign-off, runs S4 and S5
=================================

The tile's split engine now chooses a VC only once the packet that it
would split has its tail in the link register or stored, and the output
stage no longer waits for payload, because a split packet always has all
of its flits (Brezice-MCR top microarchitecture, section 1, and design
review row S8). The tile was rebuilt from that RTL with ``make tile-final
tile-views`` (1 min 52 s on 4 threads) and the whole sign-off was run with
``signoff run signoff/mcr_tile.toml -j 6`` (14 min 13 s). It passed 27 checks
and failed only the record of figures::

    FAIL  record       13 of 17 items passed
            fail bench_first_branch_cycles: 10, recorded as 8 (within 0.16)
            fail cell_area_um2: 3691.5, recorded as 3771.9 (within 75.4)
            fail power_mw: 4.8335, recorded as 5.5799 (within 0.112)
            fail wire_length_um: 1.7695e+05, recorded as 2.337e+05 (within 4.67e+03)

Each of the four moved with the change. The first branch of a three-flit
packet now leaves 10 cycles after its header instead of 8, and the output
stage lost its payload check and the buffer control its valid bits. The
record was renewed with ``signoff run signoff/mcr_tile.toml --only
bench,placement,routing,power --record``, which wrote the seven figures of
those checks into ``signoff.csv``. Run S5 repeated the whole run on the same
layout once both benches were committed (commit a38a706), in 13 min 48 s,
and ended with::

    SIGNOFF PASS mcr_tile: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults

The figures of S4 against S3 are given in the table below.

==========================  ============  ============
Figure                      S3            S4
==========================  ============  ============
Setup slack, func SS        +44.6 ps      +61.1 ps
Hold slack, func FF         +9.4 ps       +8.8 ps
Clock skew                  27.5 ps       17.4 ps
Clock slew at TT            31.7 ps       29.6 ps
Port skew                   14.7 ps       9.5 ps
Power at the virus run      5.58 mW       4.83 mW
Static IR drop              0.51%         0.40% (2.8 mV)
Synthesized cells           16,831        16,983
Placed cells with taps      20,521        19,438
Cell area                   3,772 um2     3,691 um2
Lines and branches covered  -             98.3%, 97.7%
Mutants caught              100%          100%
flit_permille (virus)       999           1000
first_branch_cycles         8             10
==========================  ============  ============

S4 ran the tile bench as it stood in the working tree, which its writer was
still extending; S5 ran the committed bench, with the same figures. The SLVT
share of the final DEF is 7.3% (``make tile-vt-mix``), with flops and clock
cells LVT. Not checked in S4 or S5: flat timing of the block, since the
block is not routed.
