# ============================================================================
# placement.tcl      Unit regions and clock root of the block top
# ============================================================================

# Each unit of the top is held in a region of its own. The placer keeps the
# region's cells inside it and all other cells out, so the regions divide
# the channels between the units and leave the rest, mainly the channel
# ends at the die edges, to the port buffers and the remaining logic.

set block [ord::get_db_block]

# Share of a region's rows that its cells take at the start, leaving room
# for scan flops, the clock tree and repair
set region_fill 0.72

# Rows along the middle of the central channel that no region takes. The
# placer keeps the buffers that it adds out of every region, and the flit
# buses of the switch run along this channel, so their repeaters go here.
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
set row_h        [[[lindex [$block getRows] 0] getSite] getHeight]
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

proc unit_cells {pattern} {
    upvar names names
    set cells {}
    foreach {name inst} $names {
        if {[regexp $pattern $name]} {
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

for {set t 0} {$t < 8} {incr t} {
    set cells(grant_stage_$t)  [unit_cells [format {^u_switch\.g_tile\[%d\]\.u_grant_stage\.} $t]]
    set cells(switch_input_$t) [unit_cells [format {^u_switch\.g_tile\[%d\]\.u_route_queue\.} $t]]
}
for {set c 0} {$c < 8} {incr c} {
    set cells(column_slice_$c) [unit_cells [format {^u_switch\.g_column\[%d\]\.} $c]]
}
set cells(ring_agent) [unit_cells {^(u_ring_agent|u_ring_reset)\.}]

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
set cells(clock_root) [concat [list $root] [unit_cells {^u_core_reset\.}]]

# ----------------------------------------------------------------------------
# Central channel
# ----------------------------------------------------------------------------

# A strip along each tile's north edge holds its grant stage, and the
# column slices take the channel between the two strips, less the
# repeater rows along its middle.
set grant_area 0.0
for {set t 0} {$t < 8} {incr t} {
    set grant_area [expr {max($grant_area, [cell_area $cells(grant_stage_$t)])}]
}
set grant_h [strip_height $grant_area $tile_w]
set slice_low  [expr {$central_low + $row_h + $grant_h}]
set slice_high [expr {$central_high - $row_h - $grant_h}]
set slice_h    [expr {$slice_high - $slice_low}]
set repeater_low  [expr {$slice_low + ($slice_h / $row_h - $repeater_rows) / 2 * $row_h}]
set repeater_high [expr {$repeater_low + $repeater_rows * $row_h}]

for {set t 0} {$t < 8} {incr t} {
    set c [expr {$t % 4}]
    if {$t < 4} {
        set boxes(grant_stage_$t) [list [list $channel_east($c) $central_low \
                                              $channel_west([expr {$c + 1}]) $slice_low]]
    } else {
        set boxes(grant_stage_$t) [list [list $channel_east($c) $slice_high \
                                              $channel_west([expr {$c + 1}]) $central_high]]
    }
}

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

# Slice c has the c-th eighth of the strip above and below the repeater
# rows, less the root and ring boxes.
for {set c 0} {$c < 8} {incr c} {
    set x0 [expr {$c * $die_w / 8}]
    set x1 [expr {($c + 1) * $die_w / 8}]
    set lower_x0 $x0
    set lower_x1 $x1
    if {$c == 3} {
        set lower_x1 [expr {$middle - $root_w}]
    } elseif {$c == 4} {
        set lower_x0 [expr {$middle + $root_w}]
    } elseif {$c == 7} {
        set lower_x1 [expr {$die_w - $ring_w}]
    }
    set boxes(column_slice_$c) [list \
        [list $lower_x0 $slice_low $lower_x1 $repeater_low] \
        [list $x0 $repeater_high $x1 $slice_high]]
}

# ----------------------------------------------------------------------------
# Vertical channels
# ----------------------------------------------------------------------------

# From the central channel outward, a channel half holds the switch input
# register of the tile whose branch pins face it, then the part of a column
# slice that its eighth of the central channel cannot hold. A slice takes
# the half nearest its eighth first, then the other half of that channel,
# then the halves of the next channel.
set slice_halves {
    {{0 south} {0 north} {1 south}}
    {{1 south} {1 north} {0 north}}
    {{1 north} {1 south} {2 north}}
    {{2 south} {2 north} {1 south}}
    {{2 north} {2 south} {3 north}}
    {{3 south} {3 north} {4 south}}
    {{3 north} {3 south} {4 south}}
    {{4 north} {4 south} {3 north}}
}
for {set k 0} {$k < 5} {incr k} {
    foreach side {south north} {
        set used($k,$side) 0
    }
}

# Claims rows for the given cell area from the halves in turn, outward from
# the central channel, and returns the area left unplaced.
proc claim_halves {unit halves area} {
    upvar used used channel_west west channel_east east central_low low \
        central_high high tile_h tile_h boxes boxes region_fill fill row_h row_h
    foreach half $halves {
        if {$area <= 0} {
            break
        }
        lassign $half k side
        set row_width [expr {[row_area $west($k) 0 $east($k) $low] / [ord::dbu_to_microns $low]}]
        set reach [ord::microns_to_dbu [expr {$area / $fill / $row_width}]]
        set reach [expr {int(ceil($reach / double($row_h))) * $row_h}]
        set reach [expr {min($reach, $tile_h - $used($k,$side))}]
        if {$reach <= 0} {
            continue
        }
        if {$side eq "south"} {
            set y1 [expr {$low - $used($k,$side)}]
            set y0 [expr {$y1 - $reach}]
        } else {
            set y0 [expr {$high + $used($k,$side)}]
            set y1 [expr {$y0 + $reach}]
        }
        lappend boxes($unit) [list $west($k) $y0 $east($k) $y1]
        set used($k,$side) [expr {$used($k,$side) + $reach}]
        set area [expr {$area - $fill * [row_area $west($k) $y0 $east($k) $y1]}]
    }
    return $area
}

for {set t 0} {$t < 8} {incr t} {
    set boxes(switch_input_$t) {}
    set half [list [expr {$t % 4 + 1}] [expr {$t < 4 ? "south" : "north"}]]
    if {[claim_halves switch_input_$t [list $half] [cell_area $cells(switch_input_$t)]] > 0} {
        utl::error FLW 303 "switch_input_$t does not fit its channel half"
    }
}
for {set c 0} {$c < 8} {incr c} {
    set central 0.0
    foreach box $boxes(column_slice_$c) {
        set central [expr {$central + [row_area {*}$box]}]
    }
    set short [expr {[cell_area $cells(column_slice_$c)] - $region_fill * $central}]
    set short [claim_halves column_slice_$c [lindex $slice_halves $c] $short]
    if {$short > 0} {
        utl::error FLW 304 [format "column_slice_$c needs %.0f um2 of cells more than\
            its channels hold at a fill of %.2f" $short $region_fill]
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
