# ===========================================================================
# band_blockage.tcl  Signal blockage on M6 over the whole tile
# ===========================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The top routes its column buses on M6 over the whole tile, between the
# tile's supply straps, so no tile signal may use M6 anywhere; the tile's
# signals route on M2 to M5. The blockage leaves the supply straps, which
# are built before it, alone.
set m6 [$tech findLayer M6]
set band [odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
$band setExceptPGNetsObstruction
puts "band: M6 signal blockage over the whole tile"
