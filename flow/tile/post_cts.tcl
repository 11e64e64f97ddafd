# ===========================================================================
# post_cts.tcl       Scan order, port budgets and repair on the tree
# ===========================================================================

source [file join [file dirname [info script]] scan_reorder.tcl]

# The port delays count from the mean clock arrival at the registers, so
# the constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(MCR_TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
    puts [format "post_cts: %-4s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
