..
   ===========================================================================
   tile_route_signoff.rst   First routed tile and its sign-off timing
   ===========================================================================

=======================================
Routed tile and timing, runs F1 and F2
=======================================

The first routed tile (run F1) was timed by ``signoff run
signoff/mcr_tile.toml --only slack,electrical,clocks``. Clocks passed and two
groups failed::

    slack: hold/shift/SS: -0.00184 ns, scan_in[0] to
        u_link_input.flit_q[126]$_SDFF_PP0_/SI; 2 of 11299 endpoints miss
    electrical: port_buffers: 17 ports meet logic with no buffer

The scan inputs were unread when the flow buffered the ports, and the
functional SDC holds them under a false path, so the flow never timed their
hold. Repair had also removed the output buffers where a chain's last flop
feeds logic as well. The stitch step now puts a kept BUFx2 on every scan
port. In run F2 all three groups passed. The figures of both runs are given
in the table below.

=======  ==========  ==========  ==============  ========  ====  ===========
Run      Setup ps    Hold ps     Shift hold SS   Skew ps   DRC   Instances
=======  ==========  ==========  ==============  ========  ====  ===========
F1       +62.7       -1.8        -1.8            -         0     -
F2       +54.2       +10.8       +22.4           18.7      0     18,766
=======  ==========  ==========  ==============  ========  ====  ===========

Global route before F2 ended with 15 gcell edges one track over their
adjusted capacity, all with free tracks, in a row of vertical demand at y =
41 um in the split engine under its doubled M5 straps. Detailed routing went
from 1,837 markers after its first pass to 0 after five. The worst setup
path ran from ``u_link_input.flit_q[54]`` to
``u_split_engine.split_bitmap_q[0]`` in 21 logic levels.
