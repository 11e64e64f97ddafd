# ===========================================================================
# scan_reorder.tcl   Orders each scan chain by clock tree leaf
# ===========================================================================

set block [ord::get_db_block]

# A shift link between two flops on one leaf net sees no skew and meets
# hold unaided, while one between leaves needs a hold buffer for about a
# third of the links. Each chain therefore visits its flops leaf by leaf,
# keeping its flops, its ports and its last flop.

# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

proc scan_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    if {[llength $found] > 1} { error "scan reorder: the chain forks at net [$net getName]" }
    return [lindex $found 0]
}

# The scan input net behind the port's buffer, where there is one.
proc scan_head {chain} {
    set bterm [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { error "scan reorder: no port scan_in\[$chain\]" }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# The net that reaches the scan output port, through its buffer.
proc scan_tail {chain} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} { error "scan reorder: no port scan_out\[$chain\]" }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return $net
}

proc leaf_of {flop} { [[$flop findITerm CLK] getNet] getName }

proc leaf_links {flops} {
    set count 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[leaf_of [lindex $flops $index]] eq [leaf_of [lindex $flops $index-1]]} { incr count }
    }
    return $count
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set chain_clocks {clk clk clk clk clk clk clk clk clk clk clk clk ring_clk}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set links_before 0
set links_after  0
set flop_count   0

for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set head [scan_head $chain]
    set flops {}
    set net $head
    while {[set next [scan_next $net]] ne ""} {
        lappend flops $next
        if {[llength $flops] > 600} { error "scan reorder: chain $chain runs past 600 flops" }
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {[llength $flops] < 2} { error "scan reorder: chain $chain has [llength $flops] flops" }
    if {$net ne [scan_tail $chain]} { error "scan reorder: chain $chain breaks after [[lindex $flops end] getName]" }
    incr flop_count [llength $flops]
    incr links_before [leaf_links $flops]

    # Leaves in the order of their flops' mean place on the chain, which
    # follows the stitched path over the tile.
    set last [lindex $flops end]
    set members {}
    set index 0
    foreach flop [lrange $flops 0 end-1] {
        dict lappend members [leaf_of $flop] [list $index $flop]
        incr index
    }
    set ranked {}
    dict for {leaf entries} $members {
        set sum 0
        foreach entry $entries { incr sum [lindex $entry 0] }
        lappend ranked [list [expr {double($sum) / [llength $entries]}] $leaf]
    }
    set order {}
    foreach entry [lsort -real -index 0 $ranked] {
        foreach member [dict get $members [lindex $entry 1]] { lappend order [lindex $member 1] }
    }
    lappend order $last

    # Rewire the scan data pins in the new order.
    set previous $head
    foreach flop $order {
        set scan_in [$flop findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$flop getName]_qn"]
            [$flop findITerm QN] connect $previous
        }
        puts $report "$chain [lindex $chain_clocks $chain] [$flop getName]"
    }
    incr links_after [leaf_links $order]
}
close $report

puts "scan reorder: $flop_count flops, links within one leaf $links_before before and $links_after after"
