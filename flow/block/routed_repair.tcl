# ===========================================================================
# routed_repair.tcl  Timing repair of the routed block top, round by round
# ===========================================================================
# Runs after the ECO, which leaves the top 37 ps short of setup (layout
# P60c, sign-off run S36). Five steps:
#
# 1. The layout tool's routed repair sizes and buffers on the extracted
#    wires, routes each round's changes, extracts again, and keeps a round
#    only where it gained.
# 2. A tile whose inputs miss setup while the tree reaches its clock pin
#    early gets a weaker driver there; repeaters under BUFx12f on late paths
#    are sized up where that gains; and late paths whose repeater chains run
#    far beyond the distance between their ends get a chain of their own.
#    On P60c the offers of tiles 3 and 7 reached the slices of columns 6
#    and 7, 100 to 160 um away, along chains of 450 to 650 um that first
#    served the west channel: the repeaters were laid at placement along
#    one chain for all eight slices. The changes are routed.
# 3. The routed repair again, with more rounds.
# 4. Where setup still misses, the clock pins and repeaters of step 2 and
#    the capture clocks of the worst registers, routed and repaired again,
#    for up to three rounds.
# 5. Where setup still misses, a clock buffer of its own for a late
#    register and other sizes for the logic cells of late paths, routed,
#    for up to three rounds.
#
# The tiles are timed at the slow corner by their view with the tile's own
# derates, so that the top meets setup as flat timing of both levels
# counts it.
#
# The commands of steps 1 and 3 come from tools/eco.mk.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco.odb 6_1_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# At the slow corner the tiles are timed by the view written with their own
# derates. Its setup arcs then carry the derates on the tile's paths behind
# its inputs and on its capture clock, as flat timing counts them, and its
# clock-to-output arcs are those of the other views.
if {[get_lib_cells -quiet mcr_tile_slow_derated/mcr_tile] eq ""} {
    error "routed_repair: the tiles' derated slow view is not loaded"
}

# The functional mode is repaired, as in the ECO.
set_case_analysis 0 [get_ports scan_en]

# Via resistances of the platform, which the technology LEF leaves out and
# sign-off's extraction counts
set tech  [ord::get_db_tech]
set count 0
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
        [$tech findLayer $via] setResistance [expr {$kohms * 1000.0}]
        incr count
    }
}
close $channel
if {$count == 0} {
    error "routed_repair: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
define_process_corner -ext_model_index 0 X

# Setup margin at which late paths are looked at, hold margin kept by the
# clock changes, in ps
set redrive_slack 10.0
set hold_margin   5.0

# The tile clock pins' spread that the trunk is given, in ps
set trunk_spread  20.0

# Chains of their own: paths whose run of repeaters is over 1.4 times the
# distance between its ends and at least 60 um longer, with a repeater at
# least every 120 um
set detour_ratio 1.4
set detour_least 60.0
set chain_step   120.0
set chain_cell   BUFx12f_ASAP7_75t_SL

# ---------------------------------------------------------------------------
# Timing on OpenROAD's extraction, as in the ECO and sign-off
# ---------------------------------------------------------------------------

proc extract_routed {} {
    set def  $::env(RESULTS_DIR)/6_1_repair.def
    set spef $::env(RESULTS_DIR)/6_1_repair.spef
    write_def $def
    exec env MCR_EXTRACT_DEF=$def MCR_EXTRACT_SPEF=$spef \
        openroad -no_splash -threads $::env(NUM_CORES) -exit $::env(MCR_EXTRACT_TCL) \
        >& $::env(LOG_DIR)/6_1_repair_extract.log
    read_spef $spef
}

# Hold of both modes: the shift mode with the scan ports' exceptions taken
# off, as in the ECO
proc hold_both_modes {} {
    set func [worst_slack -min]
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
    set shift [worst_slack -min]
    unset_path_exceptions -setup -from [get_ports {scan_in[*]}]
    unset_path_exceptions -setup -to [get_ports {scan_out[*]}]
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
    set_case_analysis 0 [get_ports scan_en]
    return [expr {min($func, $shift)}]
}

# Endpoint of the worst hold path, with scan_en free
proc worst_hold_pin {} {
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
    set pin [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] endpoint]
    unset_path_exceptions -setup -from [get_ports {scan_in[*]}]
    unset_path_exceptions -setup -to [get_ports {scan_out[*]}]
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
    set_case_analysis 0 [get_ports scan_en]
    return $pin
}

proc report_step {step} {
    puts [format "routed_repair: %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (both modes)" \
        $step [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [hold_both_modes]]
}

# ---------------------------------------------------------------------------
# Chains of their own
# ---------------------------------------------------------------------------

proc db_inst {inst} {
    set block [ord::get_db_block]
    set name  [get_full_name $inst]
    set found [$block findInst $name]
    if {$found eq "NULL"} {
        set found [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$found eq "NULL"} {
        error "routed_repair: no instance $name in the database"
    }
    return $found
}

# Centre of a pin's cell, or of a port's shape, in um
proc pin_xy {pin} {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || [get_full_name $inst] eq ""} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[db_inst $inst] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                 [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc is_cell {inst} {
    expr {$inst ne "" && [get_full_name $inst] ne ""}
}

proc is_repeater {inst} {
    expr {[is_cell $inst] && [string match BUF* [get_property $inst ref_name]]}
}

# Runs of repeaters on the paths under the slack limit that are longer, from
# cell to cell, than the ratio times the distance between the run's driver
# and its load, and by the given length at least. Returns {driver load}
# pairs, each load once, worst path first.
proc detour_runs {slack_limit ratio least} {
    set found {}
    set loads {}
    foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit] {
        set pins {}
        foreach point [get_property $path points] {
            lappend pins [get_property $point pin]
        }
        # The points alternate between output and input pins.
        set count [llength $pins]
        set i 1
        while {$i < $count - 1} {
            if {![is_repeater [get_cells -quiet -of_objects [lindex $pins $i]]]} {
                incr i 2
                continue
            }
            set first $i
            while {$i < $count - 1 && [is_repeater [get_cells -quiet -of_objects [lindex $pins $i]]]} {
                incr i 2
            }
            set driver [lindex $pins [expr {$first - 1}]]
            set load   [lindex $pins $i]
            set run 0.0
            set last [pin_xy $driver]
            for {set k $first} {$k <= $i} {incr k 2} {
                set xy [pin_xy [lindex $pins $k]]
                set run [expr {$run + abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])}]
                set last $xy
            }
            set a [pin_xy $driver]
            set direct [expr {abs([lindex $a 0] - [lindex $last 0]) + abs([lindex $a 1] - [lindex $last 1])}]
            set load_name [get_full_name $load]
            if {$run > $ratio * $direct && $run - $direct >= $least && $load_name ni $loads
                && [is_cell [get_cells -quiet -of_objects $driver]]} {
                lappend loads $load_name
                lappend found [list [get_full_name $driver] $load_name]
                puts [format "routed_repair: run %s to %s, %.0f um for %.0f um, path slack %.1f ps" \
                    [get_full_name $driver] $load_name $run $direct [get_property $path slack]]
            }
        }
    }
    return $found
}

proc tile_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                                [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        }
    }
    return $boxes
}

proc over_tile {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 + 1 && $x < $x1 - 1 && $y > $y0 + 1 && $y < $y1 - 1} {
            return 1
        }
    }
    return 0
}

# Places of a chain from the driver's cell to the load's: along x at the
# driver's height, which lies in a channel, then along y, one every step,
# none over a tile. Wires cross the tiles on M6 and M7.
proc chain_places {from to step boxes} {
    lassign $from xf yf
    lassign $to xt yt
    set dx [expr {abs($xt - $xf)}]
    set dy [expr {abs($yt - $yf)}]
    set total [expr {$dx + $dy}]
    set count [expr {max(1, int(ceil($total / $step)))}]
    set places {}
    for {set i 0} {$i < $count} {incr i} {
        set d [expr {$total * $i / double($count)}]
        if {$d <= $dx} {
            set x [expr {$xt > $xf ? $xf + $d : $xf - $d}]
            set y $yf
        } else {
            set x $xt
            set y [expr {$yt > $yf ? $yf + $d - $dx : $yf - $d + $dx}]
        }
        if {![over_tile $x $y $boxes]} {
            lappend places [list $x $y]
        }
    }
    if {[llength $places] == 0} {
        set places [list $from]
    }
    return $places
}

proc destroy_wire {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The load gets a chain of its own from the driver. Repeaters of the old
# chain that are then left without loads are removed, and the wires of the
# nets whose pins changed are taken off for routing.
proc redrive {driver load cell step boxes} {
    global redrive_count
    set places [chain_places [pin_xy [get_pins $driver]] [pin_xy [get_pins $load]] $step $boxes]
    set loads [list $load]
    set made {}
    foreach place [lreverse $places] {
        incr redrive_count
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $place \
            -buffer_name redrive_$redrive_count -net_name redrive_net_$redrive_count]
        lappend made [get_full_name $buffer]
        set loads [list [get_full_name $buffer]/A]
    }
    set head [lindex $made end]
    set old_net [get_full_name [get_nets -of_objects [get_pins $head/A]]]
    set driver_net [get_full_name [get_nets -of_objects [get_pins $driver]]]
    disconnect_pin $old_net $head/A
    connect_pin $driver_net $head/A

    set removed 0
    set net $old_net
    while {1} {
        set sta_net [get_nets -quiet $net]
        if {$sta_net eq ""} {
            break
        }
        if {[llength [get_pins -quiet -of_objects $sta_net -filter "direction==input"]] > 0} {
            break
        }
        set drivers [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
        if {[llength $drivers] != 1 || ![is_repeater [get_cells -of_objects $drivers]]} {
            break
        }
        set inst [get_full_name [get_cells -of_objects $drivers]]
        set upstream [get_full_name [get_nets -of_objects [get_pins $inst/A]]]
        delete_instance $inst
        set db_net [[ord::get_db_block] findNet $net]
        if {$db_net ne "NULL" && [llength [$db_net getITerms]] == 0 && [llength [$db_net getBTerms]] == 0} {
            odb::dbNet_destroy $db_net
        }
        incr removed
        set net $upstream
    }
    destroy_wire $driver_net
    destroy_wire $net
    puts [format "routed_repair: chain %s to %s, %d repeaters, %d old ones removed" \
        $driver $load [llength $made] $removed]
}

# ---------------------------------------------------------------------------
# Tile clock pins
# ---------------------------------------------------------------------------

# A tile whose inputs miss setup, and whose clock pin the tree's buffer
# drives alone, gets that buffer in the size that gives its inputs the
# most slack, where the worst setup loses nothing, hold of both modes keeps
# its margin (or what it had), and the eight tile clock pins stay within
# the trunk's 20 ps of each other (top architecture, clocks). On P60c the
# tree reached tile 3's clock pin 23 ps before tile 7's, and the route
# queues' writes into tile 3 missed setup by 30 ps.
proc tile_arrival {tile} {
    get_property [get_pins $tile/clk] arrival_max_rise
}

proc tile_spread {tiles} {
    set arrivals [lmap tile $tiles {tile_arrival $tile}]
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

proc nudge_tile_clocks {hold_margin trunk_spread} {
    set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    set tiles [lmap inst [get_cells -filter "ref_name==mcr_tile"] {get_full_name $inst}]
    foreach tile $tiles {
        set ins [get_pins $tile/* -filter "direction==input"]
        set in_slack [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $ins] 0] slack]
        if {$in_slack >= 0} {
            continue
        }
        set net [get_nets -of_objects [get_pins $tile/clk]]
        set drivers [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1 || [llength [get_pins -of_objects $net -filter "direction==input"]] != 1} {
            continue
        }
        set buffer [get_cells -of_objects $drivers]
        set original [get_property $buffer ref_name]
        if {$original ni $sizes} {
            continue
        }
        set arrival [tile_arrival $tile]
        set setup [worst_slack -max -corner slow]
        set hold_floor [expr {min($hold_margin, [hold_both_modes])}]
        set best $original
        set best_in $in_slack
        foreach size $sizes {
            replace_cell $buffer $size
            set trial_in [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $ins] 0] slack]
            if {$trial_in > $best_in + 0.5 && [worst_slack -max -corner slow] >= $setup - 0.5
                && [tile_spread $tiles] <= $trunk_spread && [hold_both_modes] >= $hold_floor} {
                set best $size
                set best_in $trial_in
            }
        }
        replace_cell $buffer $best
        puts [format "routed_repair: %s clock driver %s %s to %s, arrival %.1f to %.1f ps (tile pins within %.1f ps), inputs %.1f to %.1f ps" \
            $tile [get_full_name $buffer] $original $best $arrival [tile_arrival $tile] [tile_spread $tiles] $in_slack $best_in]
    }
}

# ---------------------------------------------------------------------------
# Leaf clocks of late paths
# ---------------------------------------------------------------------------

# As in the ECO: the leaf buffer that clocks a late endpoint, or else the
# path's startpoint, if it drives 40 clock pins at most, gets the LVT size
# from BUFx2 to BUFx16f that lowers the total negative slack most, where
# that endpoint gains, the worst setup loses nothing and hold of both modes
# keeps its margin (or what it had). Each round takes the worst endpoint
# with a leaf that has not been tried.
proc nudge_leaf_clocks {hold_margin rounds} {
    set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
               BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set tried {}
    for {set round 0} {$round < $rounds} {incr round} {
        set buffer ""
        foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack \
                          -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
            set endpoint [get_property $path endpoint]
            foreach end [list $endpoint [get_property $path startpoint]] {
                set inst [get_cells -quiet -of_objects $end]
                if {![is_cell $inst]} {
                    continue
                }
                foreach pin [get_pins -of_objects $inst] {
                    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
                        continue
                    }
                    set net [get_nets -of_objects $pin]
                    set driver [get_pins -of_objects $net -filter "direction==output"]
                    if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction==input"]] > 40} {
                        continue
                    }
                    set candidate [get_cells -of_objects $driver]
                    if {[get_full_name $candidate] ni $tried && [get_property $candidate ref_name] in $sizes} {
                        set buffer $candidate
                        break
                    }
                }
                if {$buffer ne ""} {
                    break
                }
            }
            if {$buffer ne ""} {
                break
            }
        }
        if {$buffer eq ""} {
            break
        }
        lappend tried [get_full_name $buffer]
        set original [get_property $buffer ref_name]
        set setup [worst_slack -max -corner slow]
        set total [total_negative_slack -max -corner slow]
        set before [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack]
        set hold_floor [expr {min($hold_margin, [hold_both_modes])}]
        set best $original
        set best_total [expr {$total + 0.5}]
        foreach size $sizes {
            replace_cell $buffer $size
            set trial [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack]
            set trial_total [total_negative_slack -max -corner slow]
            if {$trial > $before && $trial_total > $best_total && [worst_slack -max -corner slow] >= $setup
                && [hold_both_modes] >= $hold_floor} {
                set best $size
                set best_total $trial_total
            }
        }
        replace_cell $buffer $best
        puts [format "routed_repair: leaf clock %s %s to %s, %s %.1f to %.1f ps, setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps" \
            [get_full_name $buffer] $original $best [get_full_name $endpoint] $before \
            [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack] \
            $setup [worst_slack -max -corner slow] $total [total_negative_slack -max -corner slow]]
    }
}

# ---------------------------------------------------------------------------
# Repeaters on late paths
# ---------------------------------------------------------------------------

# Each repeater under BUFx12f on a path under the slack limit is tried at
# BUFx12f and BUFx16f of its threshold voltage, and kept at the size where
# its path gains most, if the worst setup loses nothing. After run P61's first routed repair, three
# BUFx6f repeaters on a route queue's 240 um way up the channel east of
# tile 3 cost the write into tile 3 some 8 ps, which the repair had left.
proc size_late_repeaters {slack_limit} {
    set sized 0
    foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack \
                      -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_limit] {
        set endpoint [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [get_cells -quiet -of_objects $pin]
            if {[get_property $pin direction] ne "output" || ![is_repeater $inst]} {
                continue
            }
            set master [get_property $inst ref_name]
            if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> drive vt] || $drive >= 12} {
                continue
            }
            set before [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack]
            set worst [worst_slack -max -corner slow]
            set best $master
            set best_slack [expr {$before + 0.5}]
            foreach size [list BUFx12f_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt] {
                replace_cell $inst $size
                set after [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack]
                if {$after > $best_slack && [worst_slack -max -corner slow] >= $worst} {
                    set best $size
                    set best_slack $after
                }
            }
            replace_cell $inst $best
            if {$best ne $master} {
                incr sized
                puts [format "routed_repair: repeater %s %s to %s, %s %.1f to %.1f ps" \
                    [get_full_name $inst] $master $best [get_full_name $endpoint] $before $best_slack]
            }
        }
    }
    return $sized
}

# ---------------------------------------------------------------------------
# Clocks of single late registers
# ---------------------------------------------------------------------------

# A late register whose leaf the clock steps could not move alone gets a
# buffer of its own ahead of its clock pin, placed at the register, in the
# LVT size that gains its path most, where the worst setup and the total
# negative slack lose nothing and hold of both modes keeps its margin.
# Where the later clock costs hold on the register's scan input, that input
# gets a buffer too. A register that gains at no size keeps its leaf.
proc delay_late_clocks {hold_margin count} {
    set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
    set delayed 0
    foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack \
                      -group_path_count $count -endpoint_path_count 1 -slack_max 0.0] {
        set endpoint [get_property $path endpoint]
        set inst [get_cells -quiet -of_objects $endpoint]
        if {![is_cell $inst] || [string match u_tile* [get_full_name $inst]]} {
            continue
        }
        set clock_pin ""
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                set clock_pin $pin
            }
        }
        if {$clock_pin eq ""} {
            continue
        }
        set before [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack]
        if {$before >= 0} {
            continue
        }
        set setup [worst_slack -max -corner slow]
        set total [total_negative_slack -max -corner slow]
        set hold_floor [expr {min($hold_margin, [hold_both_modes])}]
        set leaf_net [get_nets -of_objects $clock_pin]
        set buffer [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [list $clock_pin] \
                        -location [pin_xy $clock_pin] -buffer_name clock_delay -net_name clock_delay]
        set buffer [get_cells [expr {[catch {$buffer getName} name] ? [get_full_name $buffer] : $name}]]
        set scan_buffer ""
        if {[hold_both_modes] < $hold_floor} {
            set hold_pin [worst_hold_pin]
            if {[get_cells -quiet -of_objects $hold_pin] eq $inst && [get_property $hold_pin lib_pin_name] eq "SI"} {
                set scan_net [get_nets -of_objects $hold_pin]
                set scan_buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $hold_pin] \
                                     -location [pin_xy $hold_pin] -buffer_name scan_delay -net_name scan_delay]
                set scan_buffer [get_cells [expr {[catch {$scan_buffer getName} name] ? [get_full_name $scan_buffer] : $name}]]
            }
        }
        set best ""
        set best_total $total
        foreach size $sizes {
            replace_cell $buffer $size
            set after [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack]
            set trial_total [total_negative_slack -max -corner slow]
            if {$after > $before + 0.5 && $trial_total > $best_total + 0.5
                && [worst_slack -max -corner slow] >= $setup && [hold_both_modes] >= $hold_floor} {
                set best $size
                set best_total $trial_total
            }
        }
        if {$best eq ""} {
            set delay_net [get_nets -of_objects $clock_pin]
            disconnect_pin $delay_net $clock_pin
            connect_pin $leaf_net $clock_pin
            delete_instance $buffer
            delete_net $delay_net
            if {$scan_buffer ne ""} {
                set delay_net [get_nets -of_objects $hold_pin]
                disconnect_pin $delay_net $hold_pin
                connect_pin $scan_net $hold_pin
                delete_instance $scan_buffer
                delete_net $delay_net
            }
            puts [format "routed_repair: clock of %s left on its leaf, %.1f ps" [get_full_name $inst] $before]
            continue
        }
        replace_cell $buffer $best
        incr delayed
        if {$scan_buffer ne ""} {
            puts "routed_repair: scan input of [get_full_name $inst] through [get_full_name $scan_buffer]"
        }
        puts [format "routed_repair: clock of %s through %s %s, %.1f to %.1f ps, setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps" \
            [get_full_name $inst] [get_full_name $buffer] $best $before \
            [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack] \
            $setup [worst_slack -max -corner slow] $total [total_negative_slack -max -corner slow]]
    }
    return $delayed
}

# ---------------------------------------------------------------------------
# Logic cells on late paths
# ---------------------------------------------------------------------------

# Each logic cell on a path under the slack limit is tried at every drive
# of its function in LVT and SLVT that is not barred, and kept at the one
# where its path gains most, if the worst setup and the total negative slack
# lose nothing. Registers, clock gates and clock buffers keep their cells.
proc size_cell_choices {master} {
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(L|SL)$} $master -> function vt]} {
        return {}
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $function]} {
        return {}
    }
    set choices {}
    foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_*] {
        set name [get_name $cell]
        if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_(L|SL)\$" $name] || $name in $choices} {
            continue
        }
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set barred 1
                break
            }
        }
        if {!$barred} {
            lappend choices $name
        }
    }
    return $choices
}

proc size_late_cells {slack_limit} {
    set sized {}
    foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack \
                      -group_path_count 200 -endpoint_path_count 1 -slack_max $slack_limit] {
        set endpoint [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst eq "" || [get_property $pin direction] ne "output" || ![is_cell $inst]
                || [get_property $pin is_clock]} {
                continue
            }
            set master [get_property $inst ref_name]
            set choices [size_cell_choices $master]
            if {[llength $choices] < 2} {
                continue
            }
            set before [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack]
            set worst [worst_slack -max -corner slow]
            set total [total_negative_slack -max -corner slow]
            set best $master
            set best_slack [expr {$before + 0.2}]
            foreach choice $choices {
                replace_cell $inst $choice
                set after [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack]
                if {$after > $best_slack && [worst_slack -max -corner slow] >= $worst
                    && [total_negative_slack -max -corner slow] >= $total} {
                    set best $choice
                    set best_slack $after
                }
            }
            replace_cell $inst $best
            if {$best ne $master} {
                lappend sized [list $inst $master]
                puts [format "routed_repair: cell %s %s to %s, %s %.1f to %.1f ps" \
                    [get_full_name $inst] $master $best [get_full_name $endpoint] $before $best_slack]
            }
        }
    }
    return $sized
}

# Changes are routed with the cells that were there before, at their size,
# held in place.
proc start_changes {} {
    remove_fillers
    set ::repair_masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::repair_masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
}

proc route_changes {step} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::repair_masters $name]
            && [dict get $::repair_masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_1_repair_drc_$step.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    extract_routed
}

# ---------------------------------------------------------------------------
# 1. Routed repair
# ---------------------------------------------------------------------------

eval $::env(BLOCK_ROUTED_REPAIR)
extract_routed
report_step "routed repair"

# ---------------------------------------------------------------------------
# 2. Tile clock pins, repeaters and chains, routed
# ---------------------------------------------------------------------------

# The chains come last, since their new nets have no wires to time until
# they are routed.
start_changes
nudge_tile_clocks $hold_margin $trunk_spread
size_late_repeaters $redrive_slack
set redrive_count 0
set boxes [tile_boxes]
foreach run [detour_runs $redrive_slack $detour_ratio $detour_least] {
    redrive {*}$run $chain_cell $chain_step $boxes
}
route_changes 2
report_step "clock pins, repeaters and chains"

# ---------------------------------------------------------------------------
# 3. Routed repair, more rounds
# ---------------------------------------------------------------------------

eval $::env(BLOCK_ROUTED_REPAIR_MORE)
extract_routed
report_step "routed repair, more rounds"

# ---------------------------------------------------------------------------
# 4. Clock pins, capture clocks and repeaters again, where setup still misses
# ---------------------------------------------------------------------------

# Up to three rounds, each routed and followed by the routed repair, while
# setup misses and the last round gained.
for {set round 1} {$round <= 3 && [worst_slack -max -corner slow] < 0} {incr round} {
    set before [worst_slack -max -corner slow]
    start_changes
    nudge_tile_clocks $hold_margin $trunk_spread
    size_late_repeaters 0.0
    nudge_leaf_clocks $hold_margin 12
    route_changes 4_$round
    eval $::env(BLOCK_ROUTED_REPAIR_MORE)
    extract_routed
    report_step "round $round of step 4"
    if {[worst_slack -max -corner slow] < $before + 1.0} {
        break
    }
}
# ---------------------------------------------------------------------------
# 5. Clocks of single registers and logic cells, where setup still misses
# ---------------------------------------------------------------------------

# Up to three rounds, each routed, while setup misses and the last round
# gained.
for {set round 1} {$round <= 3 && [worst_slack -max -corner slow] < 0} {incr round} {
    set before [worst_slack -max -corner slow]
    start_changes
    delay_late_clocks $hold_margin 20
    size_late_cells 0.0
    route_changes 5_$round
    report_step "round $round of step 5"
    if {[worst_slack -max -corner slow] < $before + 0.5} {
        break
    }
}
report_step "result"

# The constraints are the ECO's; the hold checks above altered them in this
# session.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
