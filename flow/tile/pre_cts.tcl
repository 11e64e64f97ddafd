# ===========================================================================
# pre_cts.tcl        Releases the unit regions ahead of the tree
# ===========================================================================

# The regions have placed the units and are not needed further. The tree
# builder keeps its cells out of every region, which lines the split
# engine's clock buffers up along the region's edges, so the regions go
# before the tree is built.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set name [$region getName]
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    puts "pre_cts: region $name released"
}
