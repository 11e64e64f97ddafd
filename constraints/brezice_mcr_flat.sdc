# ============================================================================
# brezice_mcr_flat.sdc   Tile clock crossings for flat timing of the block
# ============================================================================

# Flat timing links the tiles' netlists into the block and reads the
# block's mode constraints, which time the tiles only through their views
# and so hold no exception for the crossings inside a tile. These are the
# tile's own crossing exceptions (tile constraints, "Clock crossings"),
# read after the mode constraints: clk and ring_clk are asynchronous, the
# ring commands reach the core through the ring node's synchronisers and
# held data, and the path delay is bounded at one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
