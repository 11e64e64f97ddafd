# ===========================================================================
# eco.tcl            Timing ECO on the routed block top
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Repair settings of the routed layout that the layout tool keeps in the
# design, in place of those of placement and the tree
if {[info exists ::env(BLOCK_ECO_REPAIR_SETTINGS)]} {
    eval $::env(BLOCK_ECO_REPAIR_SETTINGS)
}

# The flow leaves scan_en free so that the shift paths get hold repair.
# Sign-off holds it at 0 in the functional mode, which the ECO repairs, so
# the enable's own wiring to every scan flop is not timed here either.
set_case_analysis 0 [get_ports scan_en]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set near_margin  $::env(ECO_NEAR_MARGIN)

# Routed parasitics come from OpenROAD's extraction of a DEF of the
# database, with the platform's via resistances, as in sign-off. This
# flow's own extraction of the same layout timed a flit path of run P19
# at +4.3 ps where sign-off found -2.6 ps, and left it unrepaired.
proc extract_routed {} {
    set def  $::env(RESULTS_DIR)/6_1_eco.def
    set spef $::env(RESULTS_DIR)/6_1_eco.spef
    write_def $def
    exec env MCR_EXTRACT_DEF=$def MCR_EXTRACT_SPEF=$spef \
        openroad -no_splash -threads $::env(NUM_CORES) -exit $::env(MCR_EXTRACT_TCL) \
        >& $::env(LOG_DIR)/6_1_eco_extract.log
    read_spef $spef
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

# Capture clock nudges. The worst near miss gets the leaf buffer of its
# capture clock resized, which moves the capture edge by a few ps, where
# that gains setup overall and hold at both corners keeps its margin (or
# what it had). In run P19 the repair left a flit path into tile 3's store
# at -4.2 ps that no sizing or buffering of the data path improved, and a
# smaller leaf buffer on the tile's clock pin took it to +3.8 ps.
proc nudge_capture_clocks {setup_margin hold_margin rounds} {
    set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    set tried {}
    for {set round 0} {$round < $rounds} {incr round} {
        set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
        set setup [get_property $path slack]
        if {$setup >= $setup_margin} { break }
        set endpoint [get_property $path endpoint]
        set inst [get_cells -of_objects $endpoint]
        set clock [get_full_name [get_property $path endpoint_clock]]
        set buffer ""
        foreach pin [get_pins -of_objects $inst] {
            set names {}
            foreach pin_clock [get_property $pin clocks] { lappend names [get_full_name $pin_clock] }
            if {[get_property $pin direction] eq "input" && $clock in $names} {
                set net [get_nets -of_objects $pin]
                set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
                set driver [get_pins -of_objects $net -filter "direction==output"]
                if {$loads <= 40 && [llength $driver] == 1} { set buffer [get_cells -of_objects $driver] }
            }
        }
        if {$buffer eq "" || [get_full_name $buffer] in $tried} { break }
        lappend tried [get_full_name $buffer]
        set original [get_property $buffer ref_name]
        if {$original ni $sizes} { break }
        set best $original
        set best_setup $setup
        set hold_floor [expr {min($hold_margin, [hold_slack])}]
        foreach size $sizes {
            replace_cell $buffer $size
            set trial [worst_slack -max -corner slow]
            if {$trial > $best_setup + 0.5 && [hold_slack] >= $hold_floor} {
                set best $size
                set best_setup $trial
            }
        }
        replace_cell $buffer $best
        puts [format "eco: capture clock %s %s to %s, setup %.1f to %.1f ps" \
            [get_full_name $buffer] $original $best $setup $best_setup]
        if {$best eq $original} { break }
    }
}

# Slew and load misses on the routed layout. The drivers of the nets over a
# limit are sized up, each to the smallest cell of its kind that clears the
# limit without losing setup. A general repair of the same 13 pins in run
# P60b buffered 3,192 nets that it took for long wires, and the routing of
# those changes did not converge.
proc limit_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
            set name [lindex $line 0]
            if {[llength [get_pins -quiet $name]] == 1 && $name ni $pins} { lappend pins $name }
        }
    }
    return $pins
}

proc size_limit_drivers {} {
    foreach name [limit_pins] {
        set net [get_nets -of_objects [get_pins $name]]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} { continue }
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {![regexp {^(.*x)[0-9p]+(f?_ASAP7_75t_[A-Z]+)$} $master -> stem suffix]} { continue }
        set area [get_property [lindex [get_lib_cells */$master] 0] area]
        set sizes {}
        foreach cell [get_lib_cells */${stem}*_ASAP7_75t_[lindex [split $suffix _] end]] {
            set other [get_property $cell name]
            if {[string match "*xp*" $other] || [string match "*x1p*" $other]} { continue }
            if {[get_property $cell area] > $area && [lsearch -index 1 $sizes $other] < 0} {
                lappend sizes [list [get_property $cell area] $other]
            }
        }
        set before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        set setup [worst_slack -max -corner slow]
        set best $master
        foreach size [lsort -real -index 0 $sizes] {
            replace_cell $inst [lindex $size 1]
            set after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
            if {$after < $before && [worst_slack -max -corner slow] >= $setup - 0.5} {
                set best [lindex $size 1]
                break
            }
        }
        replace_cell $inst $best
        puts [format "eco: limit pin %s, driver %s %s to %s" $name [get_full_name $inst] $master $best]
    }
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

# Cells are added and resized in place; unchanged cells stay where they
# are, so only the nets of new and moved cells are routed again.
proc start_changes {} {
    remove_fillers
    set ::eco_masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
}

proc route_changes {round} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters $name]
            && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc_$round.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    extract_routed
}

extract_routed
set repaired 0

if {[eco_misses $setup_margin $hold_margin]} {
    set repaired 1
    start_changes

    # Sizing and threshold swaps only. A first ECO that also buffered
    # added 4,239 cells into the routed channels, and detailed routing then
    # left 70 shorts.
    if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
        size_limit_drivers
    }
    repair_timing -setup -setup_margin $setup_margin {*}$::env(ECO_SETUP_OPTIONS)
    if {[hold_slack] < $hold_margin} {
        shift_paths_on
        repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS)
        shift_paths_off
    }

    # Near misses, with buffers and small clock tree changes allowed. The
    # flit paths into a column's output register pass the hold buffers at
    # the tile store's input, which sizing alone could not recover (run
    # E4 ended at +0.5 ps, and sign-off run B4 at -3.1 ps). The small margin
    # keeps this pass to a few endpoints.
    if {[worst_slack -max -corner slow] < $near_margin} {
        repair_timing -setup -setup_margin $near_margin {*}$::env(ECO_NEAR_OPTIONS)
        if {[hold_slack] < 0} {
            shift_paths_on
            repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS)
            shift_paths_off
        }
        nudge_capture_clocks $near_margin $hold_margin 4
    }

    route_changes 1
    eco_misses $setup_margin $hold_margin

    # Routing the changes moves slack by a few ps either way (run P19: +0.2
    # ps before it, -4.2 ps after). A setup miss left on the routed result
    # gets the clock nudges alone, which touch only leaf buffers and their
    # nets, and one more incremental route.
    if {[worst_slack -max -corner slow] < 0} {
        start_changes
        nudge_capture_clocks $near_margin $hold_margin 4
        route_changes 2
        eco_misses $setup_margin $hold_margin
    }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

puts "eco: [expr {$repaired ? {repaired and routed again} : {nothing to repair}}]"
# The routed repair takes the result from here (routed_repair.tcl).
orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_eco.sdc
