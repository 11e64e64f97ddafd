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

# Feet of the channels between the lower tiles
#
# The links enter each lower tile's west pins on M4 from the south edge.
# In run P44 detailed routing left shorts on M6 within 2 um of tile 3's
# west edge and 30 um of the die's foot, where wires running over the tile
# on M6 drop into the channel beside those pins, and in run P57 at tile 2's
# east edge. M6 capacity is cut on both edges of those feet, so that fewer
# such wires come down there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach tile {0 1 2 3} {
    set box    [[$block findInst u_tile$tile] getBBox]
    set west   [expr {[$box xMin] / double($dbu)}]
    set east   [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {$bottom + 30.0}]
    if {$tile > 0} {
        set_global_routing_region_adjustment [list [expr {$west - 1.0}] 0 [expr {$west + 2.0}] $top] \
            -layer M6 -adjustment 0.8
    }
    if {$tile < 3} {
        set_global_routing_region_adjustment [list [expr {$east - 2.0}] 0 [expr {$east + 1.0}] $top] \
            -layer M6 -adjustment 0.8
    }
}
