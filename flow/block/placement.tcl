# ============================================================================
# placement.tcl      Unit regions and clock root of the block top
# ============================================================================

# Each unit of the top is held in a region of its own for global placement.
# The placer keeps the region's cells inside it and all other cells out, so
# the regions divide the channels between the units, and the rows that they
# leave take the port buffers, the repair buffers and the remaining logic.
# The regions are released again before legalisation.

set block [ord::get_db_block]

# Repair settings that the layout tool keeps in the design
if {[info exists ::env(BLOCK_REPAIR_SETTINGS)]} {
    eval $::env(BLOCK_REPAIR_SETTINGS)
}

# Share of a region's rows that its cells, scan flops already swapped in,
# take at the start, leaving room for the clock tree and repair. The merge
# stages hold no flops, so they need no room for the tree.
set region_fill 0.72
set merge_fill  0.85

# The most that the column slices may fill their boxes before a part goes
# to the tops of the vertical channels, where the merge stages and the
# links already crowd the vertical layers
set slice_fill  0.85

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
    ring_agent    {^(u_ring_agent|u_ring_reset\.u_sync)\.}
    core_reset    {^u_core_reset\.u_sync\.}
}

# The grant stage of a tile shares its region with the tile's route queue,
# which holds the switch input register.
for {set t 0} {$t < 8} {incr t} {
    set cells(grant_stage_$t) [concat \
        [unit_cells [format [dict get $unit_paths grant_stage] $t]] \
        [unit_cells [format [dict get $unit_paths route_queue] $t]]]
}
for {set c 0} {$c < 8} {incr c} {
    set cells(column_slice_$c) [unit_cells [format [dict get $unit_paths column_slice] $c]]
    for {set k 0} {$k < 4} {incr k} {
        set cells(merge_stage_${c}_$k) [unit_cells [format [dict get $unit_paths merge_stage] $c $k]]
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

# Clock root and reset synchronisers at the middle, the ring agent at the
# east end of the slice strip, both below the repeater rows. The widths
# follow from the strip height as a strip's height follows from its width.
set lower_h [expr {$repeater_low - $slice_low}]
set root_w [strip_height [cell_area $cells(clock_root)] $lower_h]
set root_w [expr {max($root_w, 8 * $row_h) / 2}]
set boxes(clock_root) [list [list [expr {$middle - $root_w}] $slice_low \
                                  [expr {$middle + $root_w}] $repeater_low]]
set ring_w [strip_height [cell_area $cells(ring_agent)] $lower_h]
set boxes(ring_agent) [list [list [expr {$die_w - $ring_w}] $slice_low $die_w $repeater_low]]

# ----------------------------------------------------------------------------
# North channel and vertical channels
# ----------------------------------------------------------------------------

# The column slices take the north channel and the west vertical channel,
# which carries only the links of tiles 0 and 4. Slices 0 and 1, whose
# stores lie in tiles 0 and 4, take the west channel's lower and upper
# parts beside those tiles, and slices 2 to 7 share the north channel in six
# equal parts, west to east, each within 100 um of its column's pins. In
# the north channel's eighths alone the slices filled their rows to 0.85,
# too densely for the router. A part that its box cannot hold goes to the
# north ends of the vertical channels nearest it.
set slice_ends {
    {}
    {}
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

# The grant stage and route queue of a tile take the end of the vertical
# channel east of it next to the central channel, where the tile's branch
# bus comes out.
for {set t 0} {$t < 8} {incr t} {
    set k [expr {$t % 4 + 1}]
    set half [expr {$t < 4 ? "south" : "north"}]
    set boxes(grant_stage_$t) {}
    set short [claim_halves grant_stage_$t [list [list $k $half]] [cell_area $cells(grant_stage_$t)]]
    if {$short > 0.5} {
        utl::error FLW 307 [format "grant_stage_$t needs %.0f um2 of cells more than\
            its vertical channel holds at a fill of %.2f" $short $region_fill]
    }
}

# The merge stage of column c over tile column k lies in the vertical
# channel east of the tile column, beside the route queues of tiles k and
# k + 4, in a band of its own: the even columns, whose slots are in the
# bottom row, in four bands below the grant stages, the odd columns in four
# above them, column 0 or 1 nearest the central channel. A column's parts
# then pass from channel to channel at the band's height, so that the
# eight columns spread over the tiles' M6 instead of crowding along the
# central channel. The bands take the channel's east half, leaving the
# west half to the buffers of the links that run up it.
for {set k 1} {$k < 5} {incr k} {
    set x0 [expr {(($channel_west($k) + $channel_east($k)) / 2) / $site_w * $site_w}]
    set x1 $channel_east($k)
    set south_top    [expr {$central_low - $used($k,south)}]
    set north_bottom [expr {$central_high + $used($k,north)}]
    set north_top    [expr {$north_low - $used($k,top)}]
    set south_band [expr {$south_top / 4 / $row_h * $row_h}]
    set north_band [expr {($north_top - $north_bottom) / 4 / $row_h * $row_h}]
    for {set c 0} {$c < 8} {incr c} {
        set band [expr {$c / 2}]
        if {$c % 2} {
            set y0 [expr {$north_bottom + $band * $north_band}]
            set y1 [expr {$y0 + $north_band}]
        } else {
            set y1 [expr {$south_top - $band * $south_band}]
            set y0 [expr {$y1 - $south_band}]
        }
        set boxes(merge_stage_${c}_[expr {$k - 1}]) [list [list $x0 $y0 $x1 $y1]]
    }
}

set north_top [expr {$die_h - $port_rows * $row_h}]
set slice_box(0) [list 0 0 $channel_east(0) $central_low]
set slice_box(1) [list 0 $central_high $channel_east(0) $north_top]
for {set c 2} {$c < 8} {incr c} {
    set x0 [expr {$channel_east(0) + ($c - 2) * ($die_w - $channel_east(0)) / 6 / $site_w * $site_w}]
    set x1 [expr {$channel_east(0) + ($c - 1) * ($die_w - $channel_east(0)) / 6 / $site_w * $site_w}]
    if {$c == 7} {
        set x1 $die_w
    }
    set slice_box($c) [list $x0 $north_low $x1 $north_top]
}

for {set c 0} {$c < 8} {incr c} {
    set box $slice_box($c)
    set boxes(column_slice_$c) [list $box]
    set short [expr {[cell_area $cells(column_slice_$c)] - $slice_fill * [row_area {*}$box]}]
    set short [claim_halves column_slice_$c [lindex $slice_ends $c] $short]
    if {$short > 0.5} {
        utl::error FLW 304 [format "column_slice_$c needs %.0f um2 of cells more than\
            its channels hold at a fill of %.2f" $short $region_fill]
    }
}

foreach unit [array names boxes merge_stage_*] {
    set rows 0.0
    foreach box $boxes($unit) {
        set rows [expr {$rows + [row_area {*}$box]}]
    }
    set short [expr {[cell_area $cells($unit)] - $merge_fill * $rows}]
    if {$short > 0.5} {
        utl::error FLW 306 [format "$unit needs %.0f um2 of cells more than\
            its band of the vertical channel holds at a fill of %.2f" $short $merge_fill]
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
