# ===========================================================================
# eco.tcl            Timing ECO on the routed block top
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The flow leaves scan_en free so that the shift paths get hold repair.
# Sign-off holds it at 0 in the functional mode, which the ECO repairs, so
# the enable's own wiring to every scan flop is not timed here either.
set_case_analysis 0 [get_ports scan_en]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

proc extract_routed {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_1_eco.spef
    read_spef $::env(RESULTS_DIR)/6_1_eco.spef
}

# Setup is judged at the slow corner in the functional mode, and hold at
# both corners with scan_en free, so that the shift paths count too: the
# block's run B2 missed hold by 3.7 ps at the slow corner in the shift mode
# (scan_in to SI), which a check at the fast corner alone did not see. Each
# is judged against the margin that the ECO keeps in hand.
#
# The flow's constraints make the scan ports false paths in the functional
# mode, so their hold, which is the shift mode's, is judged with those
# exceptions taken off. Repaired in the tree's stage instead, the scan inputs'
# hold buffers crowded the south edge beside the scan ports, and detailed
# routing of run P15 stopped converging there.
# Their setup stays a false path, since the shift mode's period is ten times
# the core's.
proc shift_paths_on {} {
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

proc shift_paths_off {} {
    unset_path_exceptions -setup -from [get_ports {scan_in[*]}]
    unset_path_exceptions -setup -to [get_ports {scan_out[*]}]
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
    set_case_analysis 0 [get_ports scan_en]
}

proc hold_slack {} {
    shift_paths_on
    set hold [worst_slack -min]
    shift_paths_off
    return $hold
}

proc eco_misses {setup_margin hold_margin} {
    set setup [worst_slack -max -corner slow]
    set hold  [hold_slack]
    set slew  [sta::max_slew_violation_count]
    set cap   [sta::max_capacitance_violation_count]
    puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d" $setup $hold $slew $cap]
    expr {$setup < $setup_margin || $hold < $hold_margin || $slew > 0 || $cap > 0}
}

# ---------------------------------------------------------------------------
# Routed timing
# ---------------------------------------------------------------------------

extract_routed
set repaired 0

if {[eco_misses $setup_margin $hold_margin]} {
    set repaired 1

    # Cells are added and resized in place; unchanged cells stay where they
    # are, so only the nets of new and moved cells are routed again.
    remove_fillers
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental

    # Sizing and threshold swaps only. A first ECO that also buffered
    # added 4,239 cells into the routed channels, and detailed routing then
    # left 70 shorts.
    if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap swap}
    if {[hold_slack] < $hold_margin} {
        shift_paths_on
        repair_timing -hold -hold_margin $hold_margin -hold_missed_only
        shift_paths_off
    }

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    extract_routed
    eco_misses $setup_margin $hold_margin
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

puts "eco: [expr {$repaired ? {repaired and routed again} : {nothing to repair}}]"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
