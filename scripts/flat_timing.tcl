# ============================================================================
# flat_timing.tcl    Flat timing and clock skew over the whole block
# ============================================================================

# Both levels' final netlists are linked into one design, each tile copy
# takes the tile's extracted parasitics by -path, and the block's mode
# constraints are read. One corner is loaded per run. The script ends with
# a FLAT PASS or FLAT FAIL line and exits 1 on a miss.

set corner      $::env(MCR_CORNER)
set mode        $::env(MCR_MODE)
set report_path $::env(MCR_REPORT)
set skew_block  $::env(MCR_SKEW_BLOCK_PS)
set skew_tile   $::env(MCR_SKEW_TILE_PS)

proc fail {message} {
    puts "FLAT FAIL $message"
    exit 1
}

foreach name {MCR_LIBERTY MCR_TILE_NETLIST MCR_BLOCK_NETLIST MCR_TILE_SPEF MCR_BLOCK_SPEF MCR_SDC} {
    foreach path $::env($name) {
        if {![file exists $path]} {
            fail "missing input $path ($name)"
        }
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(MCR_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(MCR_TILE_NETLIST)
read_verilog $::env(MCR_BLOCK_NETLIST)
link_design brezice_mcr

set tiles {}
for {set t 0} {$t < 8} {incr t} {
    lappend tiles u_tile$t
}
foreach tile $tiles {
    if {[get_cells -quiet $tile] eq ""} {
        fail "no instance $tile"
    }
    read_spef -path $tile $::env(MCR_TILE_SPEF)
}
read_spef $::env(MCR_BLOCK_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(MCR_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set channel [open $report_path w]
proc note {text} {
    upvar channel channel
    puts $channel $text
    puts $text
}
note "flat timing: mode $mode, corner $corner"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one.
set misses 0
if {$corner eq "slow"} {
    set kind max
} else {
    set kind min
}
set worst [worst_slack -$kind]
set total [total_negative_slack -$kind]
note [format "  %s slack: worst %.1f ps, total negative %.1f ps" \
    [expr {$kind eq "max" ? "setup" : "hold"}] $worst $total]
if {$worst < 0} {
    incr misses
}
report_checks -path_delay $kind -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > [file rootname $report_path].paths.rpt

# ----------------------------------------------------------------------------
# Clock arrivals at every register
# ----------------------------------------------------------------------------

# Each clock's latest and earliest arrival at the register clock pins, over
# the whole block, within each tile and within the top alone. Arrivals are
# the late ones at every pin, so the spread holds no derate difference.
set register_pins [get_pins -of_objects [all_registers -edge_triggered] \
    -filter "direction == input && is_clock == 1"]
if {[llength $register_pins] == 0} {
    fail "no register clock pins"
}

foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set groups [dict create block {}]
    foreach pin $register_pins {
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock_name] < 0} {
            continue
        }
        set late  [get_property $pin arrival_max_rise]
        set name  [get_full_name $pin]
        set owner top
        foreach tile $tiles {
            if {[string match "$tile/*" $name]} {
                set owner $tile
                break
            }
        }
        dict lappend groups block $late
        dict lappend groups $owner $late
    }
    dict for {group arrivals} $groups {
        if {[llength $arrivals] == 0} {
            continue
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest   [tcl::mathfunc::max {*}$arrivals]
        set skew     [expr {$latest - $earliest}]
        set limit    [expr {$group eq "block" ? $skew_block : $skew_tile}]
        set verdict  ok
        # The top's own registers are judged within the block's spread.
        if {$group ne "top" && $skew > $limit} {
            set verdict "over $limit"
            incr misses
        }
        note [format "  skew %-8s %-6s %6d registers, arrival %6.1f to %6.1f ps, spread %6.1f ps  %s" \
            $clock_name $group [llength $arrivals] $earliest $latest $skew $verdict]
    }
}

close $channel

if {$misses} {
    puts "FLAT FAIL $misses misses, mode $mode, corner $corner"
    exit 1
}
puts "FLAT PASS mode $mode, corner $corner"
