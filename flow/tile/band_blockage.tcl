# ===========================================================================
# band_blockage.tcl  Signal blockage on M6 under the top's band
# ===========================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The band is the north half of the tile plus 0.4 um. The top routes its
# column buses there, so no tile signal may use M6 in it; the blockage
# leaves the supply straps, which are built before it, alone.
set band_height [expr {round(([$die dy] / 2.0) + 0.4 * $dbu)}]
set band_bottom [expr {[$die yMax] - $band_height}]

set m6 [$tech findLayer M6]
set band [odb::dbObstruction_create $block $m6 [$die xMin] $band_bottom [$die xMax] [$die yMax]]
$band setExceptPGNetsObstruction
puts "band: M6 signal blockage from y = [expr {double($band_bottom) / $dbu}] um to the north edge"
