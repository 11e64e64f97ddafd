# ============================================================================
# pins.tcl           Block pin sides, slots and order
# ============================================================================

# The lower tiles touch the south die edge, so pins there sit in the
# vertical channels, on M3, M5 or M7. A pin over a tile could leave only
# upward on M7, since the tile closes every horizontal layer below its band,
# and would reach its port buffer in the channel through the tile. The north
# edge lies over the north channel, open on all three layers. The pins are
# placed here, after the grid, because they must keep clear of its M7
# straps.

set block  [ord::get_db_block]
set die    [$block getDieArea]
set die_w  [$die xMax]
set die_h  [$die yMax]

# Names of the given bits of a bus, each checked against the block's ports
proc port_bits {name first last} {
    set block [ord::get_db_block]
    set names {}
    for {set i $first} {$i <= $last} {incr i} {
        set bit "$name\[$i\]"
        if {[$block findBTerm $bit] == "NULL"} {
            utl::error FLW 201 "port $bit not found"
        }
        lappend names $bit
    }
    return $names
}

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

# Tile spans along the die edges
set tile_spans {}
for {set t 0} {$t < 4} {incr t} {
    set box [[$block findInst u_tile$t] getBBox]
    lappend tile_spans [list [$box xMin] [$box xMax]]
}

# Spans of the grid's M7 straps, widened by a pin's width and spacing
set m7 [[ord::get_db_tech] findLayer M7]
set m7_clearance [expr {[$m7 getWidth] + [$m7 getSpacing]}]
set strap_spans {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
                lappend strap_spans [list [expr {[$wire xMin] - $m7_clearance}] \
                                          [expr {[$wire xMax] + $m7_clearance}]]
            }
        }
    }
}

proc in_spans {x spans} {
    foreach span $spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

# Every second track of a layer along an edge, as {position layer} pairs,
# outside the given tile spans and, on M7, clear of the straps
proc edge_slots {layer_name tile_spans} {
    upvar block block strap_spans strap_spans
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set slots {}
    set index 0
    foreach position $tracks {
        incr index
        if {$index % 2} {
            continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
            if {[in_spans $position $tile_spans]} {
                continue
            }
            if {$layer_name eq "M7" && [in_spans $position $strap_spans]} {
                continue
            }
        }
        lappend slots [list $position $layer_name]
    }
    return $slots
}

set free(bottom) [lsort -integer -index 0 [concat \
    [edge_slots M3 $tile_spans] [edge_slots M5 $tile_spans] [edge_slots M7 $tile_spans]]]
set free(top)    [lsort -integer -index 0 [concat \
    [edge_slots M3 {}] [edge_slots M5 {}] [edge_slots M7 {}]]]
set free(left)   [edge_slots M4 {}]
set free(right)  $free(left)

# Places the named pins, in order, on free slots of an edge between low and
# high (dbu): packed from low, or spread evenly over the stretch.
proc place_group {names edge low high {how pack}} {
    upvar free free die_w die_w die_h die_h
    set inside {}
    set outside {}
    foreach slot $free($edge) {
        set position [lindex $slot 0]
        if {$position >= $low && $position <= $high} {
            lappend inside $slot
        } else {
            lappend outside $slot
        }
    }
    set count [llength $names]
    if {$count > [llength $inside]} {
        utl::error FLW 202 "$count pins need more than the [llength $inside] slots on\
            the $edge edge from [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um"
    }
    if {$how eq "pack"} {
        set chosen [lrange $inside 0 [expr {$count - 1}]]
        set rest   [lrange $inside $count end]
    } else {
        set chosen {}
        set rest {}
        set step [expr {double([llength $inside]) / $count}]
        set next 0.0
        set index 0
        foreach slot $inside {
            if {$index >= round($next) && [llength $chosen] < $count} {
                lappend chosen $slot
                set next [expr {$next + $step}]
            } else {
                lappend rest $slot
            }
            incr index
        }
    }
    foreach name $names slot $chosen {
        lassign $slot position layer
        set micron [ord::dbu_to_microns $position]
        switch $edge {
            bottom { set location [list $micron 0] }
            top    { set location [list $micron [ord::dbu_to_microns $die_h]] }
            left   { set location [list 0 $micron] }
            right  { set location [list [ord::dbu_to_microns $die_w] $micron] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
    set free($edge) [lsort -integer -index 0 [concat $outside $rest]]
}

# Tile columns: west edge of the channel west of the column, and the tile
set central_low  [[[$block findInst u_tile0] getBBox] yMax]
set central_high [[[$block findInst u_tile4] getBBox] yMin]
set tile_w [[[$block findInst u_tile0] getMaster] getWidth]
for {set c 0} {$c < 4} {incr c} {
    set tile_x($c) [[[$block findInst u_tile$c] getBBox] xMin]
    set channel_x($c) [expr {$c == 0 ? 0 : $tile_x([expr {$c - 1}]) + $tile_w}]
}
set channel_x(4) [expr {$tile_x(3) + $tile_w}]

# ----------------------------------------------------------------------------
# Core clock and reset
# ----------------------------------------------------------------------------

# Middle of the north edge, over the channel that leads down to the root
set middle [expr {$die_w / 2}]
place_group {clk rst_n} top [expr {$middle - 2000}] [expr {$middle + 2000}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each tile's chains on the die edge nearest the tile, above or below the
# channel east of the tile, which leads to the tile's scan pins on its
# north edge
for {set t 0} {$t < 8} {incr t} {
    set c [expr {$t % 4}]
    set names [concat \
        [port_bits scan_in  [expr {13 * $t}] [expr {13 * $t + 12}]] \
        [port_bits scan_out [expr {13 * $t}] [expr {13 * $t + 12}]]]
    place_group $names [expr {$t < 4 ? "bottom" : "top"}] \
        [expr {$tile_x($c) + $tile_w}] $die_w
}

# The top's own chains: 104 to 115 along the south edge and 116 to 126 along
# the north edge, spread over the width, since the top's flops lie in every
# channel. The stitch gives the port pairs of an edge, west to east, its
# chains in the same order. Chain 127 shifts on ring_clk and has its pins at
# the north-east corner, nearest the ring agent.
set names {}
for {set bit 104} {$bit <= 115} {incr bit} {
    lappend names {*}[port_bits scan_in $bit $bit] {*}[port_bits scan_out $bit $bit]
}
place_group $names bottom 0 $die_w spread
set names {}
for {set bit 116} {$bit <= 126} {incr bit} {
    lappend names {*}[port_bits scan_in $bit $bit] {*}[port_bits scan_out $bit $bit]
}
place_group $names top 0 $die_w spread
place_group [list {scan_in[127]} {scan_out[127]}] top [expr {$die_w - 12000}] $die_w

# ----------------------------------------------------------------------------
# East: ring, ring clock and reset, scan enable
# ----------------------------------------------------------------------------

# Beside the east end of the central channel, where the ring agent sits
set names [concat ring_clk ring_rst_n ring_in_valid ring_out_valid scan_en \
    [port_bits ring_in_data 0 7] [port_bits ring_out_data 0 7]]
place_group $names right $central_low $die_h

# ----------------------------------------------------------------------------
# South: links and link credits
# ----------------------------------------------------------------------------

# Tile pin height of the link port, from its net's pin on a tile
proc tile_pin_y {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} {
            set box [$iterm getBBox]
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    utl::error FLW 203 "port $name reaches no tile pin"
}

# The links of both tiles of a column run up the channel west of the column
# to the tiles' west edges. Their pins pack from the channel's west edge,
# in the order of the tile pins from the north, so that the wires that leave
# the channel first lie nearest the tiles.
for {set c 0} {$c < 4} {incr c} {
    set pins {}
    foreach t [list $c [expr {$c + 4}]] {
        foreach name [concat \
            [port_bits link_valid  $t $t] \
            [port_bits link_head   $t $t] \
            [port_bits link_tail   $t $t] \
            [port_bits link_vc     [expr {2 * $t}] [expr {2 * $t + 1}]] \
            [port_bits link_flit   [expr {128 * $t}] [expr {128 * $t + 127}]] \
            [port_bits link_credit [expr {4 * $t}] [expr {4 * $t + 3}]]] {
            lappend pins [list $name [tile_pin_y $name]]
        }
    }
    set names [lmap pin [lsort -integer -decreasing -index 1 $pins] {lindex $pin 0}]
    place_group $names bottom $channel_x($c) [expr {$tile_x($c) + $tile_w / 2}]
}

# ----------------------------------------------------------------------------
# North: column buses and credit returns
# ----------------------------------------------------------------------------

# Column c within the c-th eighth of the die width, spread over it
for {set c 0} {$c < 8} {incr c} {
    set names [concat \
        [port_bits col_valid    $c $c] \
        [port_bits col_head     $c $c] \
        [port_bits col_tail     $c $c] \
        [port_bits col_poison   $c $c] \
        [port_bits col_port     [expr {3 * $c}] [expr {3 * $c + 2}]] \
        [port_bits col_vc       [expr {2 * $c}] [expr {2 * $c + 1}]] \
        [port_bits col_data     [expr {128 * $c}] [expr {128 * $c + 127}]] \
        [port_bits col_ready    $c $c] \
        [port_bits credit_valid $c $c] \
        [port_bits credit_port  [expr {3 * $c}] [expr {3 * $c + 2}]] \
        [port_bits credit_vc    [expr {2 * $c}] [expr {2 * $c + 1}]]]
    place_group $names top [expr {$c * $die_w / 8}] [expr {($c + 1) * $die_w / 8}] spread
}

# Every port has its pin.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        utl::error FLW 204 "port [$bterm getName] has no pin"
    }
}
