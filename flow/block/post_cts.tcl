# ============================================================================
# post_cts.tcl       Port budgets and repair on the block's tree
# ============================================================================

# The port delays count from the mean clock arrival at the registers, so
# the constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(MCR_BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# Clock arrival at each tile's clock pin, which the trunk must give within
# 20 ps of the others
set arrivals {}
for {set t 0} {$t < 8} {incr t} {
    set pin [get_pins u_tile$t/clk]
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    puts [format "post_cts: u_tile%d/clk arrival %6.1f ps" $t $arrival]
}
puts [format "post_cts: tile clock pins spread %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# Repair settings that the layout tool keeps in the design
if {[info exists ::env(BLOCK_REPAIR_SETTINGS)]} {
    eval $::env(BLOCK_REPAIR_SETTINGS)
}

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
