# ===========================================================================
# outline.tcl        Tile outline from the synthesized cell area
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Synthesized cell area
# ---------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
if {$cell_area <= 0.0} { error "outline: the netlist has no standard cells" }

# ---------------------------------------------------------------------------
# Side on the grid of eight rows
# ---------------------------------------------------------------------------

set site NULL
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
if {$site eq "NULL"} { error "outline: no site $::env(PLACE_SITE)" }
set site_width [$site getWidth]
set row_height [$site getHeight]

# The block places its top row of tiles MX. A height of eight rows a step
# keeps the mirrored rows on the row grid and the M4 pins on their tracks.
set step [expr {8 * $row_height}]
if {$step % $site_width} { error "outline: eight rows are not a whole number of sites wide" }

if {[info exists ::env(CORE_ASPECT_RATIO)] && $::env(CORE_ASPECT_RATIO) != 1} {
    error "outline: the tile is square, but CORE_ASPECT_RATIO is $::env(CORE_ASPECT_RATIO)"
}
set utilization $::env(CORE_UTILIZATION)
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
if {$margin % (2 * $row_height) || $margin % $site_width} {
    error "outline: the core margin $::env(CORE_MARGIN) um is not an even number of rows and whole sites"
}

# The side that the starting utilization gives, rounded to the nearest step
set exact_side [expr {sqrt($cell_area / ($utilization / 100.0)) * $dbu + 2 * $margin}]
set side [expr {round($exact_side / $step) * $step}]
set core_side [expr {$side - 2 * $margin}]
set start_utilization [expr {100.0 * $cell_area * $dbu * $dbu / (double($core_side) * $core_side)}]

proc um {value} { format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
puts [format "outline: cells %.1f um2 at %s%% give a side of %s um, set to %s um (%d rows of eight)" \
    $cell_area $utilization [um [expr {round($exact_side)}]] [um $side] [expr {$side / $step}]]
puts [format "outline: core %s um square, starting utilization %.2f%%" [um $core_side] $start_utilization]

# ---------------------------------------------------------------------------
# Boxes for the floorplan
# ---------------------------------------------------------------------------

# The stock step sizes the core from CORE_UTILIZATION when that is set,
# so it is taken away and the step draws these boxes instead.
set die_area  [list 0 0 [um $side] [um $side]]
set core_area [list [um $margin] [um $margin] [um [expr {$side - $margin}]] [um [expr {$side - $margin}]]]
set ::env(DIE_AREA)  $die_area
set ::env(CORE_AREA) $core_area
unset ::env(CORE_UTILIZATION)

set channel [open $::env(RESULTS_DIR)/2_outline.mk w]
puts $channel "export DIE_AREA  = $die_area"
puts $channel "export CORE_AREA = $core_area"
close $channel
puts "outline: DIE_AREA $die_area, CORE_AREA $core_area"
