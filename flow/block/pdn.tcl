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
