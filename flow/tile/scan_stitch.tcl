# ===========================================================================
# scan_stitch.tcl    Stitches scan chains by placed location
# ===========================================================================

set block [ord::get_db_block]

set max_chain_length 600

# Chains 0 to 11 shift on clk and chain 12 on ring_clk.
set chain_clocks {clk clk clk clk clk clk clk clk clk clk clk clk ring_clk}

# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

# The clock port that reaches a clock pin through buffers, inverters and gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Clocks of the flops in the combinational fan-in of a flop's D pin.
proc fanin_clocks {inst depth_limit} {
    upvar #0 scan_clock_of clock_of
    set clocks {}
    set frontier [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set depth 0} {$depth < $depth_limit && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[is_scan_flop $source]} {
                lappend clocks [dict get $clock_of [$source getName]]
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} { lappend next [$input getNet] }
            }
        }
        set frontier $next
    }
    lsort -unique $clocks
}

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------

set ::scan_clock_of {}
set flops_of {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops_of $clock]} {
        error "scan stitch: [$inst getName] is clocked by '$clock', not by clk or ring_clk"
    }
    dict set ::scan_clock_of [$inst getName] $clock
    dict lappend flops_of $clock $inst
}

# A chain must not end on a flop that captures another clock's data, which
# is a synchroniser's first stage or a held crossing register.
proc captures_crossing {inst} {
    upvar #0 scan_clock_of clock_of
    set own [dict get $clock_of [$inst getName]]
    if {[string match *stage1* [$inst getName]]} { return 1 }
    foreach clock [fanin_clocks $inst 6] {
        if {$clock ne $own} { return 1 }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Down the west half of a column of flops and back up the east half, so
# that a chain starts and ends near the north edge.
proc snake_order {insts} {
    set placed [lmap inst $insts { list $inst {*}[centre $inst] }]
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $placed $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set chains {}
dict for {clock insts} $flops_of {
    set count [llength [lsearch -all $chain_clocks $clock]]
    set total [llength $insts]
    if {$total > $count * $max_chain_length} {
        error "scan stitch: $total flops on $clock do not fit $count chains of $max_chain_length"
    }

    # Columns of equal count, west to east.
    set by_x [lmap entry [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]] { lindex $entry 0 }]
    set start 0
    for {set column 0} {$column < $count} {incr column} {
        set end [expr {($column + 1) * $total / $count}]
        lappend chains_of($clock) [snake_order [lrange $by_x $start [expr {$end - 1}]]]
        set start $end
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    $bterm getNet
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}

# A buffer at a scan port, placed at the pin.
proc port_buffer {port_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set name   [string map {\[ _ \] {}} $port_name]
    set buffer [odb::dbInst_create $block $master "scan_port_buffer_$name"]
    set pin    [[$block findBTerm $port_name] getBBox]
    set core   [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach clock {clk ring_clk} { set next_index($clock) 0 }
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set flops [lindex $chains_of($clock) $next_index($clock)]
    incr next_index($clock)
    if {![llength $flops]} { error "scan stitch: chain $chain on $clock has no flops" }

    # Move the last flop that captures no crossing to the end.
    if {[captures_crossing [lindex $flops end]]} {
        for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
            if {![captures_crossing [lindex $flops $index]]} break
        }
        if {$index < 0} { error "scan stitch: every flop of chain $chain captures a crossing" }
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }

    # Scan input, through its port buffer. The scan inputs were unread when
    # the ports were buffered, so each gets its buffer here.
    set head_port [port_net "scan_in\[$chain\]"]
    set head $head_port
    foreach iterm [$head getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            set head [[$inst findITerm Y] getNet]
        }
    }
    if {$head eq $head_port} {
        set buffer [port_buffer "scan_in\[$chain\]"]
        [$buffer findITerm A] connect $head_port
        set head [odb::dbNet_create [ord::get_db_block] "scan_in_${chain}_buffered"]
        [$buffer findITerm Y] connect $head
        $buffer setDoNotTouch 1
    }

    set previous $head
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
        puts $report "$chain $clock [$flop getName]"
    }

    # Scan output: the tie that the RTL left gives way to the last flop.
    set tail_port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set tail [$tail_port getNet]
    set driver [driver_of $tail]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set buffer_input [$buffer findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input connect $previous
    } else {
        set tie_net $tail
        $tail_port disconnect
        set port_net [odb::dbNet_create [ord::get_db_block] "scan_out_${chain}_port"]
        $tail_port connect $port_net
        set buffer [port_buffer "scan_out\[$chain\]"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
    }

    # Timing repair would take the port buffers out again where the chain's
    # last flop also feeds logic, so they are kept.
    $buffer setDoNotTouch 1
    if {$tie_net ne "NULL"} {
        set tie [driver_of $tie_net]
        if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $tie_net
        }
    }
    puts "scan stitch: chain $chain on $clock, [llength $flops] flops"
}
close $report

# The port buffers' supply pins
global_connect
