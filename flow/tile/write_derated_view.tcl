# ===========================================================================
# write_derated_view.tcl  Slow tile view with the tile's own derates
# ===========================================================================

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The views' constraints with the derates kept, read after the parasitics
# as for the other views
set ::clock_tree_built 1
read_sdc $::env(MCR_VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set view_dir $::env(MCR_VIEW_DIR)
write_timing_model -library_name mcr_tile_slow_derated -cell_name mcr_tile $view_dir/mcr_tile_slow_derated.lib.new
file rename -force $view_dir/mcr_tile_slow_derated.lib.new $view_dir/mcr_tile_slow_derated.lib
