# ============================================================================
# pdn.tcl            Block power grid from the bumps to the tiles
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------

set column_0     [ord::dbu_to_microns [[[$block findInst u_tile0] getBBox] xMin]]
set column_3     [ord::dbu_to_microns [[[$block findInst u_tile3] getBBox] xMin]]
set central_low  [ord::dbu_to_microns [[[$block findInst u_tile0] getBBox] yMax]]
set central_high [ord::dbu_to_microns [[[$block findInst u_tile4] getBBox] yMin]]
set north_low    [ord::dbu_to_microns [[[$block findInst u_tile4] getBBox] yMax]]
set die_high     [ord::dbu_to_microns [[$block getDieArea] yMax]]

# ----------------------------------------------------------------------------
# Central channel for wires
# ----------------------------------------------------------------------------

# The central channel carries the columns' merged flits along the tiles'
# M6 bands. Its rows are kept only where it crosses a vertical channel and
# in short islands at each store's pins, so that elsewhere no rail, via
# stack or cell pin takes its M2, M4 and M6 tracks.
set low_dbu   [[[$block findInst u_tile0] getBBox] yMax]
set high_dbu  [[[$block findInst u_tile4] getBBox] yMin]
set crossing_reach [ord::microns_to_dbu 6.0]
set keep_x {}
set west 0
for {set c 0} {$c < 4} {incr c} {
    set box [[$block findInst u_tile$c] getBBox]
    lappend keep_x [list [expr {$west - $crossing_reach}] [expr {[$box xMin] + $crossing_reach}]]
    set west [$box xMax]
}
lappend keep_x [list [expr {$west - $crossing_reach}] [[$block getDieArea] xMax]]
set island_reach [ord::microns_to_dbu 18.0]
set island_rows  3
set islands {}
for {set c 1} {$c < 4} {incr c} {
    set box [[$block findInst u_tile$c] getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend islands [list [expr {$middle_x - $island_reach}] [expr {$middle_x + $island_reach}]]
}

# The islands take the three rows nearest each tile row among those that
# run the channel's length.
set channel_rows {}
set long_rows {}
set tile_w [[[$block findInst u_tile0] getBBox] dx]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low_dbu && [$box yMax] <= $high_dbu} {
        lappend channel_rows $row
        if {[$box dx] > $tile_w} {
            lappend long_rows [$box yMin]
        }
    }
}
set long_rows [lsort -integer -unique $long_rows]
set island_y [concat [lrange $long_rows 0 [expr {$island_rows - 1}]] \
                     [lrange $long_rows end-[expr {$island_rows - 1}] end]]
foreach row $channel_rows {
    set box    [$row getBBox]
    set site   [$row getSite]
    set site_w [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set y      [$box yMin]
    set spans $keep_x
    if {$y in $island_y} {
        set spans [concat $spans $islands]
    }
    set x_low  [$box xMin]
    set x_high [$box xMax]
    odb::dbRow_destroy $row
    set part 0
    foreach span $spans {
        lassign $span x0 x1
        set x0 [expr {max($x0, $x_low)}]
        set x1 [expr {min($x1, $x_high)}]
        set x0 [expr {$x_low + ($x0 - $x_low + $site_w - 1) / $site_w * $site_w}]
        set sites [expr {($x1 - $x0) / $site_w}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$part $site $x0 $y $orient HORIZONTAL $sites $site_w
            incr part
        }
    }
}

# Tap cells left off the rows
proc on_a_row {inst} {
    set box [$inst getBBox]
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin]
            && [$row_box xMax] >= [$box xMax]} {
            return 1
        }
    }
    return 0
}
set removed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box yMin] >= $low_dbu
        && [$box yMax] <= $high_dbu && ![on_a_row $inst]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
utl::info FLW 401 "central channel: rows kept at [llength $keep_x] crossings and\
    [llength $islands] islands, $removed tap cells removed"

# Bumps on a 48 um grid, the first centred at (24, 24) um, VDD and VSS in a
# checkerboard. Every bump row and column has bumps of both nets, so each
# carries a VDD and VSS strap pair centred on it. A stripe offset is the
# centre of the pair's first strap.
set bump_pitch   48.0
set bump_first   24.0

set top_width    1.8
set top_spacing  1.0
set top_offset   [expr {$bump_first - $top_spacing / 2 - $top_width / 2}]

# M7 pairs every sixteenth of the tile column pitch, two in each vertical
# channel, a quarter of the channel in from either edge, and fourteen over
# each tile column. The rails of the top's cells then run at most 3 um to a
# via stack, and each tile strap meets a pair every 6 um. With one pair at
# each channel's centre and every 12 um (run B5), most of the top's drop
# lay in the rails and stacks of the channels. The channels' pairs are
# narrow, so that their straps and stacks take no more of the channel's
# tracks than one wide pair did: with wide pairs there (run P18) detailed
# routing stopped converging in vertical channels 2 and 3.
set m7_width     0.544
set m7_narrow    0.288
set m7_spacing   0.32
set column_pitch [expr {($column_3 - $column_0) / 3}]
set m7_pitch     [expr {round($column_pitch / 16 * 1000) / 1000.0}]
set channel_0    [expr {$column_0 / 2}]

# M8 and M9 carry power only, so they take a pair every eighth of the bump
# pitch, one on each bump row and column and seven between, and each
# bump's pad lies wholly over two straps of its net. Pairs on the bump rows
# and columns alone (run P13) left the top's own drop at 4.9% on VDD and
# 5.2% on VSS against 1.6%, and pairs of 1.6 um every 12 um (run B5) 3.2%
# with the tiles' own power.
set mesh_pitch  [expr {$bump_pitch / 8}]
set mesh_offset [expr {fmod($top_offset, $mesh_pitch)}]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

define_pdn_grid -name block -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Pair k is centred at channel_0 + (k + 1/2) m7_pitch, and each set
# repeats at the column pitch. Pairs -1 and 0 lie in the channels.
for {set pair -1} {$pair < 15} {incr pair} {
    set width  [expr {$pair < 1 ? $m7_narrow : $m7_width}]
    set centre [expr {$channel_0 + ($pair + 0.5) * $m7_pitch}]
    add_pdn_stripe -grid block -layer M7 -width $width -spacing $m7_spacing \
        -pitch $column_pitch -offset [expr {$centre - $m7_spacing / 2 - $width / 2}] \
        -starts_with POWER
}

add_pdn_stripe -grid block -layer M8 -width $top_width -spacing $top_spacing \
    -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER

add_pdn_stripe -grid block -layer M9 -width $top_width -spacing $top_spacing \
    -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER

# Cut pitches above M6 keep to the via spacing rules of the kit.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tiles' supply pins are their M6 strap pairs, over the whole tile. The
# block's M7 pairs cross them.
define_pdn_grid -name tiles -macro -cells mcr_tile -voltage_domains CORE \
    -orient {R0 MX}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}
