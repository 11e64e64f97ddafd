..
   ===========================================================================
   tile_place_1.rst   First full-size placement of the tile
   ===========================================================================

==========================
Tile placement, first run
==========================

The tile was synthesized at ``BRANCH_DEPTH`` 6 and taken through floorplan,
scan swap, global placement, scan stitching by location and detailed
placement, with 6 threads. Timing is with ideal clocks, scan flops, clock
gates, 5% derates and 30 ps of setup uncertainty.

================================  ===================
Figure                            Value
================================  ===================
Synthesized cells                 16,187
Registers                         5,288
Die                               76.685 um square
Utilization, floorplan / placed   52.0% / 61.6%
Placed instances                  18,410
SLVT share                        14.5%
Setup WNS, functional, slow       +28.4 ps, TNS 0
Setup WNS, functional, fast       +149.6 ps
Setup WNS, shift, slow            +241.5 ps
Scan chains                       11 of 468 to 469 flops on clk, 1 of 131 on ring_clk
================================  ===================

The worst path runs from the split engine's VC register through the flit
buffer's header read multiplexer and the SEC-DED syndrome tree to the
double-error flag of the header rewrite, in 29 cell levels::

    u_split_engine.split_vc[0]$_SDFF_PP0_/QN
      -> rebuffer1900 (BUFx6f, fanout 37) -> header read mux
      -> syndrome XOR tree (5 levels) -> double-error detect
      -> u_header_rewrite.poison_q$_SDFF_PP0_/D          slack +28.4 ps

No RTL change followed, because the path meets with margin before the clock
tree. Registering the syndrome ahead of the poison flag is the fix if the
tree's skew takes the margin. The depth was raised to 8 after this run
(tile_depth_trial.rst), so the next run repeats placement at the new depth.
Clock tree, routing and sign-off timing were not run here.
