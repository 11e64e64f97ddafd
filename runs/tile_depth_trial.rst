..
   ===========================================================================
   tile_depth_trial.rst   Trial synthesis of the tile at each branch depth
   ===========================================================================

===================================
Tile trial synthesis by queue depth
===================================

The full tile RTL was synthesized at the slow corner with LVT and SLVT cells,
a 1,000 ps clock with 48 ps of setup uncertainty (30 ps plus 18 ps for the
scan flop that the flow swaps in later), a 5% late derate and the tile's port
budgets. The figures at the layout estimate are given in the table below.

============  ======  =========  ========  ===========================
Depth         Cells   Registers  Area um2  Slack at 1,000 ps
============  ======  =========  ========  ===========================
5             16,348  5,143      2,851     +1 ps
6             16,535  5,284      2,904     +1 ps
7             16,889  5,425      2,964     +1 ps
8             17,119  5,566      3,019     -4 ps, at ``link_credit``
============  ======  =========  ========  ===========================

The specification asks for the depth within 5 to 8 that brings the tile
nearest its estimate of 24,000 instances. Every depth falls well short, and
depth 8 comes nearest, so ``BRANCH_DEPTH`` was set to 8. The 4 ps miss at
depth 8 is on the ``link_credit`` output, which has 0.25 ns inside the tile,
and not in the split loop. Synthesis trades spare slack for area, so the
slacks cluster at zero. With ideal clocks the split loop kept 69 ps from
the pending bitmap register and 121 ps from the escape select.

The tile stays about 7,000 instances short of its estimate, and nothing was
added to close the gap. The clock tree and repair buffers add about 2,000.
