# ============================================================================
# layers.tcl         Routing layers and global-route capacity of the top
# ============================================================================

# Signals up to M7, so that M8 and M9 carry the supply alone
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed routing of run P10 failed on M2 and M4 in the central channel,
# where the switch's cells and repeaters take most of the low tracks, so
# the low layers keep more in reserve. M6 and M7 run over the tiles, free
# of cell pins.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
