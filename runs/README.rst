..
   ===========================================================================
   README.rst         Table of the implementation runs
   ===========================================================================

=====================
Brezice-MCR run table
=====================

Every run that decided something is listed below, with the stage that it
reached and its main figures. Setup figures are at the slow corner (SS,
0.63 V, 100 C) and hold figures at the fast corner. A dash marks a figure
that the stage does not give. Each run has a record of its own in this
folder, named in the first column.

================================  ==========  ===========  =======  ========  ==========  ========  =====  =========
Record                            Level       Stage        WNS ps   TNS ps    Hold ps     Overflow  DRC    Area um2
================================  ==========  ===========  =======  ========  ==========  ========  =====  =========
tile_depth_trial.rst              mcr_tile    synthesis    -4 to 1  -         -           -         -      2,851 to
                                                                                                           3,019
tile_place_1.rst                  mcr_tile    placement    +28.4    0         -           -         -      3,421
================================  ==========  ===========  =======  ========  ==========  ========  =====  =========

The sign-off tool keeps its own record of figures in ``signoff.csv`` here,
written by ``signoff run --record``.
