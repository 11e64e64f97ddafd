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
read_spef $::env(RESULTS_DIR)/6_final.spef

# The constraints carry no driving cells and no derates, which the chip
# sets for itself. The port budgets count from the mean clock arrival
# measured as the constraints are read, so they are read after the
# parasitics, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(MCR_VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name brezice_mcr_$corner -cell_name brezice_mcr $view_dir/brezice_mcr_$corner.lib.new
file rename -force $view_dir/brezice_mcr_$corner.lib.new $view_dir/brezice_mcr_$corner.lib

# ----------------------------------------------------------------------------
# Slack of each mode
# ----------------------------------------------------------------------------

# The model is written with scan_en free, so that it keeps the functional
# and the scan arcs. Sign-off holds scan_en in each mode, and the slack is
# reported the same way.
set_case_analysis 1 [get_ports scan_en]
foreach group {max min} {
    puts [format "views: %s shift %s slack %8.1f ps" $corner $group [worst_slack -$group]]
}

# The first set_mode drops every constraint read so far, so the functional
# ones start from nothing.
set_mode func
read_sdc $::env(MCR_VIEW_FUNC_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
foreach group {max min} {
    puts [format "views: %s func %s slack %8.1f ps" $corner $group [worst_slack -$group]]
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/brezice_mcr.lef.new
    file rename -force $view_dir/brezice_mcr.lef.new $view_dir/brezice_mcr.lef
}
