# ===========================================================================
# block_repair.mk    Layout tool settings of the block's timing repair
# ===========================================================================
# laypnr's repair_timing also moves the clock tree for setup, and pays more
# per picosecond, only where the clock is missed by under 4% of its period,
# or under 8% at an area price of 10 or more (set_opt_config
# -area_per_period). The top's functional paths miss by more than 4% after
# the tree, and its channels have room for the area. With -close_reachable
# the repair goes on to the ends within reach once the worst stops gaining.
# The hooks of placement and the tree run the line below before their repairs.

BLOCK_REPAIR_SETTINGS = set_opt_config -area_per_period 10 -close_reachable 1
export BLOCK_REPAIR_SETTINGS

# The timing ECO on the routed top repairs at the tool's own prices. At the
# prices above, run P60's ECO resized and buffered more cells, and routing
# them again took setup from -95.3 to -157.9 ps.
BLOCK_ECO_REPAIR_SETTINGS = set_opt_config -area_per_period 1.2 -close_reachable 0
export BLOCK_ECO_REPAIR_SETTINGS
