# ============================================================================
# placement.tcl      Unit regions and clock root of the block top
# ============================================================================

# Each unit of the top is held in a region of its own for global placement.
# The placer keeps the region's cells inside it and all other cells out, so
# the regions divide the channels between the units, and the rows that they
# leave take the port buffers, the repair buffers and the remaining logic.
# The regions are released again before legalisation.

set block [ord::get_db_block]

# Share of a region's rows that its cells, scan flops already swapped in,
# take at the start, leaving room for the clock tree and repair. The merge
# stages hold no flops, so they need no room for the tree.
set region_fill 0.72
set merge_fill  0.85

# Rows along the north edge that no region takes, for the buffers of the
# column bus ports
set port_rows 2

# Rows along the middle of the central channel that no region takes. The
# placer keeps the buffers that it adds out of every region, so the
# repeaters of the wires along the channel go here.
set repeater_rows 4

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------

set die          [$block getDieArea]
set die_w        [$die xMax]
set die_h        [$die yMax]
set tile_w       [[[$block findInst u_tile0] getMaster] getWidth]
set tile_h       [[[$block findInst u_tile0] getMaster] getHeight]
set central_low  [[[$block findInst u_tile0] getBBox] yMax]
set central_high [[[$block findInst u_tile4] getBBox] yMin]
set north_low    [[[$block findInst u_tile4] getBBox] yMax]
set row_h        [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w       [[[lindex [$block getRows] 0] getSite] getWidth]
set middle       [expr {$die_w / 2}]

# Vertical channel k runs west of tile column k, channel 4 east of column 3.
set channel_west(0) 0
for {set c 0} {$c < 4} {incr c} {
    set west [[[$block findInst u_tile$c] getBBox] xMin]
    set channel_east($c) $west
    set channel_west([expr {$c + 1}]) [expr {$west + $tile_w}]
}
set channel_east(4) $die_w

# Area of the rows inside a box, in um2
proc row_area {x0 y0 x1 y1} {
    set area 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + wide($dx) * $dy}]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / double($dbu * $dbu)}]
}

# Cells of a unit, found by its module path in the cell names
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        lappend names [string map {\\ {}} [$inst getName]] $inst
    }
}

proc unit_cells {pattern {exclude {}}} {
    upvar names names
    set cells {}
    foreach {name inst} $names {
        if {[regexp $pattern $name] && ($exclude eq "" || ![regexp $exclude $name])} {
            lappend cells $inst
        }
    }
    if {[llength $cells] == 0} {
        utl::error FLW 301 "no cell matches $pattern"
    }
    return $cells
}

proc cell_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]]
                         * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Height in dbu, whole rows, that a strip of the given width needs
proc strip_height {area width} {
    upvar region_fill fill row_h row_h
    set height [expr {$area / $fill / [ord::dbu_to_microns $width]}]
    return [expr {int(ceil([ord::microns_to_dbu $height] / double($row_h))) * $row_h}]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Module paths of the units in the flat netlist, by tile t or column c
set unit_paths {
    grant_stage   {^u_switch\.g_tile\[%d\]\.u_grant_stage\.}
    route_queue   {^u_switch\.g_tile\[%d\]\.u_route_queue\.}
    column_slice  {^u_switch\.g_column\[%d\]\.u_slice\.}
    merge_stage   {^u_switch\.g_column\[%d\]\.g_stage\[%d\]\.u_stage\.}
    merge_join    {^u_switch\.g_column\[%d\]\.g_join\.u_join\.}
    ring_agent    {^(u_ring_agent|u_ring_reset\.u_sync)\.}
    core_reset    {^u_core_reset\.u_sync\.}
}

for {set t 0} {$t < 8} {incr t} {
    set cells(grant_stage_$t) [unit_cells [format [dict get $unit_paths grant_stage] $t]]
    set cells(route_queue_$t) [unit_cells [format [dict get $unit_paths route_queue] $t]]
}
for {set c 0} {$c < 8} {incr c} {
    set cells(column_slice_$c) [unit_cells [format [dict get $unit_paths column_slice] $c]]
    for {set k 0} {$k < 4} {incr k} {
        set cells(merge_stage_${c}_$k) [unit_cells [format [dict get $unit_paths merge_stage] $c $k]]
    }
    if {$c / 2 > 0} {
        set cells(merge_join_$c) [unit_cells [format [dict get $unit_paths merge_join] $c]]
    }
}
set cells(ring_agent) [unit_cells [dict get $unit_paths ring_agent]]

# The core clock enters at the middle of the north edge and is buffered once
# at the centre of the central channel, from where the tree is built. The
# buffer is kept through repair, and its region holds it at the centre, with
# the reset synchronisers.
set root [insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $middle] \
                    [ord::dbu_to_microns [expr {($central_low + $central_high) / 2}]]] \
    -buffer_name clk_root -net_name clk_root]
set_dont_touch $root
set root [$block findInst [get_full_name $root]]
set cells(clock_root) [concat [list $root] [unit_cells [dict get $unit_paths core_reset]]]

# ----------------------------------------------------------------------------
# Central channel
# ----------------------------------------------------------------------------

# The central channel's units keep a row free along each tile, and the
# repeater rows run along its middle.
set slice_low  [expr {$central_low + $row_h}]
set slice_high [expr {$central_high - $row_h}]
set slice_h    [expr {$slice_high - $slice_low}]
set repeater_low  [expr {$slice_low + ($slice_h / $row_h - $repeater_rows) / 2 * $row_h}]
set repeater_high [expr {$repeater_low + $repeater_rows * $row_h}]

# Clock root and reset synchronisers at the middle of the repeater rows, in
# the central channel's crossing with the middle vertical channel. The
# width follows from the strip height as a strip's height follows from its
# width.
set root_w [strip_height [cell_area $cells(clock_root)] [expr {$repeater_high - $repeater_low}]]
set root_w [expr {max($root_w, 8 * $row_h) / 2}]
set boxes(clock_root) [list [list [expr {$middle - $root_w}] $repeater_low \
                                  [expr {$middle + $root_w}] $repeater_high]]

# ----------------------------------------------------------------------------
# North channel and vertical channels
# ----------------------------------------------------------------------------

# Column slice c takes the c-th eighth of the north channel,
# under the column's pins, where the credit returns and col_ready enter. The
# part that the eighth cannot hold goes to the north ends of the two
# vertical channels nearest it, from the north channel down.
set slice_ends {
    {{0 top} {1 top}}
    {{1 top} {0 top}}
    {{1 top} {2 top}}
    {{2 top} {1 top}}
    {{2 top} {3 top}}
    {{3 top} {2 top}}
    {{3 top} {4 top}}
    {{4 top} {3 top}}
}

for {set k 0} {$k < 5} {incr k} {
    foreach side {south north top} {
        set used($k,$side) 0
    }
}

# Claims rows for the given cell area from the channel parts in turn and
# returns the area left unplaced. A south half grows down from the central
# channel, a north half up from it, and a top part down from the north
# channel, and the north half and top part of a channel share its rows.
proc claim_halves {unit halves area} {
    upvar used used channel_west west channel_east east central_low low \
        central_high high north_low north_low tile_h tile_h boxes boxes \
        region_fill fill row_h row_h
    foreach half $halves {
        if {$area <= 0} {
            break
        }
        lassign $half k side
        set row_width [expr {[row_area $west($k) 0 $east($k) $low] / [ord::dbu_to_microns $low]}]
        set reach [expr {$area / $fill / $row_width * [ord::microns_to_dbu 1.0]}]
        set reach [expr {int(ceil($reach / double($row_h))) * $row_h}]
        if {$side eq "south"} {
            set reach [expr {min($reach, $tile_h - $used($k,south))}]
        } else {
            set reach [expr {min($reach, $tile_h - $used($k,north) - $used($k,top))}]
        }
        if {$reach <= 0} {
            continue
        }
        switch $side {
            south {
                set y1 [expr {$low - $used($k,$side)}]
                set y0 [expr {$y1 - $reach}]
            }
            north {
                set y0 [expr {$high + $used($k,$side)}]
                set y1 [expr {$y0 + $reach}]
            }
            top {
                set y1 [expr {$north_low - $used($k,$side)}]
                set y0 [expr {$y1 - $reach}]
            }
        }
        lappend boxes($unit) [list $west($k) $y0 $east($k) $y1]
        set used($k,$side) [expr {$used($k,$side) + $reach}]
        set area [expr {$area - $fill * [row_area $west($k) $y0 $east($k) $y1]}]
    }
    return $area
}

for {set c 0} {$c < 8} {incr c} {
    set box [list [expr {$c * $die_w / 8}] $north_low [expr {($c + 1) * $die_w / 8}] \
                 [expr {$die_h - $port_rows * $row_h}]]
    set boxes(column_slice_$c) [list $box]
    set short [expr {[cell_area $cells(column_slice_$c)] - $region_fill * [row_area {*}$box]}]
    set short [claim_halves column_slice_$c [lindex $slice_ends $c] $short]
    if {$short > 0} {
        utl::error FLW 304 [format "column_slice_$c needs %.0f um2 of cells more than\
            its channels hold at a fill of %.2f" $short $region_fill]
    }
}

# The route queue of a tile, with its switch input register, takes the end
# of the vertical channel east of it next to the central channel, where the
# tile's branch bus comes out, and its grant stage the rows beyond.
foreach unit {route_queue grant_stage} {
    for {set t 0} {$t < 8} {incr t} {
        set k [expr {$t % 4 + 1}]
        set half [expr {$t < 4 ? "south" : "north"}]
        set boxes(${unit}_$t) {}
        set short [claim_halves ${unit}_$t [list [list $k $half]] [cell_area $cells(${unit}_$t)]]
        if {$short > 0} {
            utl::error FLW 308 [format "${unit}_$t needs %.0f um2 of cells more than\
                its vertical channel holds at a fill of %.2f" $short $region_fill]
        }
    }
}

# The ring agent takes the north end of the vertical channel at the east
# end, near the ring's pins.
set boxes(ring_agent) {}
set short [claim_halves ring_agent {{4 top}} [cell_area $cells(ring_agent)]]
if {$short > 0} {
    utl::error FLW 309 [format "ring_agent needs %.0f um2 of cells more than\
        the east channel holds at a fill of %.2f" $short $region_fill]
}

# The merge stages over tile column k lie in the central channel's rows at
# its crossing with the vertical channel east of the tile column, next to
# the route queues of tiles k and k + 4: the even columns, whose slots are
# in the bottom row, below the repeater rows, the odd columns above them,
# each column in rows of its own, column 0 or 1 nearest its tile row. The
# central channel has rows only at the crossings and at the stores' pins,
# and a column's parts pass from crossing to crossing along the channel and
# the tiles' M6 bands next to it.
set merge_reach [ord::microns_to_dbu 6.0]
set lower_rows [expr {($repeater_low - $slice_low) / $row_h}]
set upper_rows [expr {($slice_high - $repeater_high) / $row_h}]
for {set k 1} {$k < 5} {incr k} {
    set x0 [expr {max(0, $channel_west($k) - $merge_reach) / $site_w * $site_w}]
    set x1 [expr {min($die_w, $channel_east($k) + $merge_reach) / $site_w * $site_w}]
    for {set c 0} {$c < 8} {incr c} {
        set band [expr {$c / 2}]
        if {$c % 2} {
            set rows [expr {$upper_rows / 4}]
            set y0 [expr {$slice_high - ($band + 1) * $rows * $row_h}]
        } else {
            set rows [expr {$lower_rows / 4}]
            set y0 [expr {$slice_low + $band * $rows * $row_h}]
        }
        set y1 [expr {$y0 + $rows * $row_h}]
        set boxes(merge_stage_${c}_[expr {$k - 1}]) [list [list $x0 $y0 $x1 $y1]]
    }
}

# The join of column c lies in the island of rows at its store's pins,
# which are within 18 um of the middle of the tile's north edge: the even
# columns' joins next to the bottom tile, the odd columns' next to the top
# tile.
set store_reach [ord::microns_to_dbu 18.0]
for {set c 2} {$c < 8} {incr c} {
    set tile [expr {$c / 2 + ($c % 2) * 4}]
    set box [[$block findInst u_tile$tile] getBBox]
    set store_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x0 [expr {($store_x - $store_reach) / $site_w * $site_w}]
    set x1 [expr {($store_x + $store_reach) / $site_w * $site_w}]
    if {$c % 2} {
        set boxes(merge_join_$c) [list [list $x0 $repeater_high $x1 $central_high]]
    } else {
        set boxes(merge_join_$c) [list [list $x0 $central_low $x1 $repeater_low]]
    }
}

foreach unit [array names boxes merge_*] {
    set rows 0.0
    foreach box $boxes($unit) {
        set rows [expr {$rows + [row_area {*}$box]}]
    }
    set short [expr {[cell_area $cells($unit)] - $merge_fill * $rows}]
    if {$short > 0} {
        utl::error FLW 306 [format "$unit needs %.0f um2 of cells more than\
            its rows of the central channel hold at a fill of %.2f" $short $merge_fill]
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

foreach unit [lsort -dictionary [array names cells]] {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    set rows 0.0
    foreach box $boxes($unit) {
        odb::dbBox_create $region {*}$box
        set rows [expr {$rows + [row_area {*}$box]}]
    }
    set group [odb::dbGroup_create $region $unit]
    foreach inst $cells($unit) {
        $group addInst $inst
    }
    set area [cell_area $cells($unit)]
    utl::info FLW 302 [format "region %-16s %6d cells %8.1f um2 in %8.1f um2 of rows (%.0f%%)" \
        $unit [llength $cells($unit)] $area $rows [expr {100.0 * $area / $rows}]]
}

# Channels as a whole
set all_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        lappend all_cells $inst
    }
}
set rows [row_area 0 0 $die_w $die_h]
utl::info FLW 305 [format "channels: %.1f um2 of cells in %.1f um2 of rows (%.0f%%)" \
    [cell_area $all_cells] $rows [expr {100.0 * [cell_area $all_cells] / $rows}]]
