# ============================================================================
# release_regions.tcl  Releases the unit regions before legalisation
# ============================================================================

# The regions have placed the units. The buffers that timing repair and the
# ports add join no region and find too few free rows outside them, so the
# regions go before the cells are legalised, which then moves each cell to
# the nearest free site.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set name [$region getName]
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
utl::info FLW 602 "unit regions released"
