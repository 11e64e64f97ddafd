# ============================================================================
# write_views.tcl    Block timing view of one corner, and its LEF
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set corner   $::env(MCR_VIEW_CORNER)
set view_dir $::env(MCR_VIEW_DIR)

# ----------------------------------------------------------------------------
# One corner alone
# ----------------------------------------------------------------------------

# With several corners loaded, every view would take the slow corner's clock
# to output and hide hold misses at the next level.
switch $corner {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(MCR_VIEW_TILE_TYPICAL_LIB)] }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    default { error "views: unknown corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(MCR_VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

foreach group {max min} {
    puts [format "views: %s %s slack %8.1f ps" $corner $group [worst_slack -$group]]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name brezice_mcr_$corner -cell_name brezice_mcr $view_dir/brezice_mcr_$corner.lib.new
file rename -force $view_dir/brezice_mcr_$corner.lib.new $view_dir/brezice_mcr_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/brezice_mcr.lef.new
    file rename -force $view_dir/brezice_mcr.lef.new $view_dir/brezice_mcr.lef
}
