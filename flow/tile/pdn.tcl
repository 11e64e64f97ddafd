# ===========================================================================
# pdn.tcl            Tile power grid and M6 band
# ===========================================================================

set block [ord::get_db_block]

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc snap {value} { expr {round($value * 1000.0) / 1000.0} }

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set die_height  [um [$die dy]]
set die_top     [um [$die yMax]]

# The top's M6 band: the north half of the tile plus 0.4 um.
set band_height [expr {$die_height / 2.0 + 0.4}]
set band_bottom [expr {$die_top - $band_height}]

set split_region [$block findRegion split_engine]
if {$split_region eq "NULL"} { error "pdn: no split_engine region" }
set split_box [lindex [$split_region getBoundaries] 0]
set split_left   [um [$split_box xMin]]
set split_right  [um [$split_box xMax]]
set split_bottom [um [$split_box yMin]]
set split_top    [um [$split_box yMax]]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins {M6}

# ---------------------------------------------------------------------------
# Rails
# ---------------------------------------------------------------------------

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# ---------------------------------------------------------------------------
# M5 straps
# ---------------------------------------------------------------------------

set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   5.4
set m5_offset  0.3
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset

# Over the split engine a second set falls midway between the first.
set first [expr {ceil(($split_left - $core_left - $m5_offset - $m5_pitch / 2) / $m5_pitch)}]
set last  [expr {floor(($split_right - $core_left - $m5_offset - $m5_pitch / 2) / $m5_pitch) - 1}]
set count [expr {int($last - $first) + 1}]
if {$count < 1} { error "pdn: the split engine region is too narrow for M5 straps" }
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -number_of_straps $count \
    -offset [snap [expr {$m5_offset + $m5_pitch / 2 + $first * $m5_pitch}]]

# ---------------------------------------------------------------------------
# M6 straps south of the band
# ---------------------------------------------------------------------------

set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_offset  0.513
set m6_pair    [expr {2 * $m6_width + $m6_spacing}]

# The last pair ends at least one strap spacing below the band.
set count [expr {int(floor(($band_bottom - $core_bottom - $m6_offset - $m6_pair - $m6_spacing) / $m6_pitch)) + 1}]
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset -number_of_straps $count

set first [expr {ceil(($split_bottom - $core_bottom - $m6_offset - $m6_pitch / 2) / $m6_pitch)}]
set last  [expr {floor(($split_top - $core_bottom - $m6_offset - $m6_pitch / 2) / $m6_pitch) - 1}]
set count [expr {int($last - $first) + 1}]
if {$count < 1} { error "pdn: the split engine region is too low for M6 straps" }
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -number_of_straps $count \
    -offset [snap [expr {$m6_offset + $m6_pitch / 2 + $first * $m6_pitch}]]

# ---------------------------------------------------------------------------
# M6 band
# ---------------------------------------------------------------------------

# Five full-width pairs about 9 um apart feed the logic under the band.
set band_pitch [expr {$band_height / 5.0}]
set band_offset [snap [expr {$band_bottom - $core_bottom + $band_pitch / 2 - $m6_pair / 2}]]
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch [snap $band_pitch] -offset $band_offset -number_of_straps 5 -extend_to_boundary

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
