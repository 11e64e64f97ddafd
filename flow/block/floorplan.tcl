# ============================================================================
# floorplan.tcl      Block die, channels and tile placement
# ============================================================================

set block [ord::get_db_block]

# Tile instances and outline
set tiles {}
for {set t 0} {$t < 8} {incr t} {
    set inst [$block findInst u_tile$t]
    if {$inst == "NULL" || ![$inst isBlock]} {
        utl::error FLW 101 "u_tile$t is missing or is not a hardened block"
    }
    lappend tiles $inst
}
set master     [[lindex $tiles 0] getMaster]
set tile_w     [$master getWidth]
set tile_h     [$master getHeight]

set site ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found != "NULL"} {
        set site $found
    }
}
if {$site == ""} {
    utl::error FLW 102 "site $::env(PLACE_SITE) not found"
}
set site_w [$site getWidth]
set row_h  [$site getHeight]

# The top routes over each tile on M7 and on M6, between the tile's supply
# straps, which are pins. The abstract must leave M6 open, and its north
# half must hold full-width strap pins of both supplies. A trial of a
# smaller M6 share (MCR_M6_SHARE_TRIAL) reads an abstract that obstructs
# the rest of M6.
set m6 [[ord::get_db_tech] findLayer M6]
set north_half [expr {$tile_h / 2}]
set m6_trial [expr {[info exists ::env(MCR_M6_SHARE_TRIAL)] && $::env(MCR_M6_SHARE_TRIAL)}]
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6 && !$m6_trial} {
        utl::error FLW 109 "the tile abstract obstructs M6 from\
            [ord::dbu_to_microns [$box yMin]] to [ord::dbu_to_microns [$box yMax]] um"
    }
}
foreach supply {VDD VSS} {
    set straps 0
    set mterm [$master findMTerm $supply]
    if {$mterm != "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m6 && [$box yMin] >= $north_half
                    && [$box xMin] <= 0 && [$box xMax] >= $tile_w} {
                    incr straps
                }
            }
        }
    }
    if {$straps == 0} {
        utl::error FLW 110 "the tile has no full-width $supply strap pin on M6 in its north half"
    }
}

# Channels are at most 12 um wide, by the specification's floorplan.
set channel_limit [ord::microns_to_dbu 12.0]

# True when every signal pin of the tile, placed at x y in the given
# orientation, is centred on a routing track of its layer. Axis x checks the
# pins on vertical layers, axis y those on horizontal layers.
proc tile_pins_on_track {master orient x y {axes {x y}}} {
    set block [ord::get_db_block]
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer == "NULL" || [$layer getType] != "ROUTING"} {
                    continue
                }
                set cx [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
                set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$orient == "MX"} {
                    set cy [expr {$y + $height - $cy}]
                } else {
                    set cy [expr {$y + $cy}]
                }
                set grid [$block findTrackGrid $layer]
                if {$grid == "NULL"} {
                    return 0
                }
                if {[$layer getDirection] == "HORIZONTAL"} {
                    if {"y" in $axes
                        && [lsearch -exact -integer -sorted [$grid getGridY] $cy] < 0} {
                        return 0
                    }
                } elseif {"x" in $axes
                          && [lsearch -exact -integer -sorted [$grid getGridX] $cx] < 0} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Trial die with the widest channels, for its tracks
set die_w [expr {(4 * $tile_w + 5 * $channel_limit) / $site_w * $site_w}]
set die_h [expr {(2 * $tile_h + 2 * $channel_limit) / $row_h * $row_h}]
set trial_die [list 0 0 [ord::dbu_to_microns $die_w] [ord::dbu_to_microns $die_h]]
initialize_floorplan -die_area $trial_die -core_area $trial_die -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Tile columns: each x is the furthest east on the site grid, within the
# channel limit of the tile to its west, that puts the pins on track. The
# mirror about the x axis leaves x alone, so one check serves both rows.
set column_x {}
set west_edge 0
for {set c 0} {$c < 4} {incr c} {
    set x [expr {($west_edge + $channel_limit) / $site_w * $site_w}]
    while {![tile_pins_on_track $master R0 $x 0 x]} {
        set x [expr {$x - $site_w}]
        if {$x <= $west_edge} {
            utl::error FLW 104 "no on-track place for tile column $c"
        }
    }
    lappend column_x $x
    set west_edge [expr {$x + $tile_w}]
}
set die_w [expr {($west_edge + $channel_limit) / $site_w * $site_w}]

# Central channel: the tallest one within the limit that puts the upper
# tiles' pins on track
set top_y [expr {($tile_h + $channel_limit) / $row_h * $row_h}]
while {1} {
    set on_track 1
    foreach x $column_x {
        if {![tile_pins_on_track $master MX $x $top_y y]} {
            set on_track 0
        }
    }
    if {$on_track} {
        break
    }
    set top_y [expr {$top_y - $row_h}]
    if {$top_y <= $tile_h} {
        utl::error FLW 105 "no place on the row grid puts the pins of the mirrored\
            tiles on track: the tile height [ord::dbu_to_microns $tile_h] um must be\
            a whole number of rows and of M4 pitches"
    }
}

# North channel: whole rows within the limit, above the upper tiles, for the
# column output buffers under the column pins
set north_h [expr {$channel_limit / $row_h * $row_h}]
set die_h [expr {$top_y + $tile_h + $north_h}]

# Final die, core equal to the die
set die [list 0 0 [ord::dbu_to_microns $die_w] [ord::dbu_to_microns $die_h]]
initialize_floorplan -die_area $die -core_area $die -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Tiles: the lower row R0, the upper row MX so that every tile's north edge
# faces the central channel
utl::info FLW 111 "tile origins, lower row y = 0 um and upper row (MX) y =\
    [format %.3f [ord::dbu_to_microns $top_y]] um, x =\
    [lmap x $column_x {format %.3f [ord::dbu_to_microns $x]}] um"
for {set c 0} {$c < 4} {incr c} {
    set x [ord::dbu_to_microns [lindex $column_x $c]]
    place_macro -macro_name u_tile$c -location [list $x 0] -orientation R0 -exact
    place_macro -macro_name u_tile[expr {$c + 4}] \
        -location [list $x [ord::dbu_to_microns $top_y]] -orientation MX -exact
}
foreach inst $tiles {
    set location [$inst getLocation]
    if {![tile_pins_on_track $master [$inst getOrient] {*}$location]} {
        utl::error FLW 106 "[$inst getName] has pins off track"
    }
    $inst setPlacementStatus FIRM
}

# Channel report
set edges [list 0]
foreach x $column_x {
    lappend edges $x [expr {$x + $tile_w}]
}
lappend edges $die_w
set widths {}
foreach {west east} $edges {
    lappend widths [format %.3f [ord::dbu_to_microns [expr {$east - $west}]]]
}
utl::info FLW 107 "die $die um, tile [ord::dbu_to_microns $tile_w] x [ord::dbu_to_microns $tile_h] um"
utl::info FLW 108 "vertical channels $widths um, central channel\
    [format %.3f [ord::dbu_to_microns [expr {$top_y - $tile_h}]]] um, north channel\
    [format %.3f [ord::dbu_to_microns $north_h]] um"

# The stock step initializes the floorplan again from these boxes. The same
# boxes give the same rows and tracks, and the placed tiles stay.
set ::env(DIE_AREA)  $die
set ::env(CORE_AREA) $die

# The stock step repairs setup on the netlist before it reads the list of
# cells not to use, and its Vt swap would then give flops an SLVT flavour,
# which has no scan twin.
set_dont_use $::env(DONT_USE_CELLS)
