# ============================================================================
# scan_stitch.tcl    Stitches the top's scan chains by location
# ============================================================================

set block [ord::get_db_block]

# The top's chains 104 to 126 shift on clk and 127 on ring_clk. The tiles'
# chains pass through the block's bits 13t to 13t + 12 to the tile pins, as
# the netlist already wires them.
set max_chain_length $::env(SCAN_CHAIN_LENGTH)
set chain_bits(clk)      {}
for {set bit 104} {$bit <= 126} {incr bit} {
    lappend chain_bits(clk) $bit
}
set chain_bits(ring_clk) {127}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_scan_flop {inst} {
    expr {![$inst isBlock] && [string match SDFH* [[$inst getMaster] getName]]}
}

# The clock port that reaches a clock pin through buffers, inverters and
# clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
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

# Clocks of the flops in the combinational fan-in of a flop's D pin
proc fanin_clocks {inst depth_limit} {
    upvar #0 scan_clock_of clock_of
    set clocks {}
    set frontier [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set depth 0} {$depth < $depth_limit && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[is_scan_flop $source]} {
                lappend clocks [dict get $clock_of [$source getName]]
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} {
                    lappend next [$input getNet]
                }
            }
        }
        set frontier $next
    }
    lsort -unique $clocks
}

# A chain must not end on a flop that captures an asynchronous input: a
# synchroniser's first stage, or a register that takes the other clock's
# data.
proc captures_crossing {inst} {
    upvar #0 scan_clock_of clock_of
    if {[string match *stage1* [$inst getName]]} {
        return 1
    }
    set own [dict get $clock_of [$inst getName]]
    foreach clock [fanin_clocks $inst 6] {
        if {$clock ne $own} {
            return 1
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Out along the west half of a column of flops and back along the east
# half, so that the chain starts and ends at the same edge, the south edge
# when from_south is 1 and the north edge otherwise.
proc snake_order {insts from_south} {
    set placed [lmap inst $insts {list $inst {*}[centre $inst]}]
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lrange $placed 0 [expr {$half - 1}]]
    set east [lrange $placed $half end]
    if {$from_south} {
        set west [lsort -integer -increasing -index 2 $west]
        set east [lsort -integer -decreasing -index 2 $east]
    } else {
        set west [lsort -integer -decreasing -index 2 $west]
        set east [lsort -integer -increasing -index 2 $east]
    }
    lmap entry [concat $west $east] {lindex $entry 0}
}

# Columns of equal count, west to east
proc columns {insts count} {
    set by_x [lmap entry [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[centre $inst]}]] {
        lindex $entry 0
    }]
    set total [llength $by_x]
    set result {}
    set start 0
    for {set column 0} {$column < $count} {incr column} {
        set end [expr {($column + 1) * $total / $count}]
        lappend result [lrange $by_x $start [expr {$end - 1}]]
        set start $end
    }
    return $result
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set ::scan_clock_of {}
set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![info exists flops($clock)]} {
        utl::error FLW 501 "[$inst getName] is clocked by '$clock', not by clk or ring_clk"
    }
    dict set ::scan_clock_of [$inst getName] $clock
    lappend flops($clock) $inst
}

foreach clock {clk ring_clk} {
    set count [llength $chain_bits($clock)]
    set total [llength $flops($clock)]
    if {$total > $count * $max_chain_length} {
        utl::error FLW 502 "$total flops on $clock do not fit $count chains of\
            $max_chain_length"
    }
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Port pairs by edge, west to east, from the placed pins
set die_h [[$block getDieArea] yMax]
set south_bits {}
set north_bits {}
foreach bit $chain_bits(clk) {
    foreach name [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 503 "no port $name"
        }
        set box [$bterm getBBox]
        set pin_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set edge [expr {$pin_y(scan_in\[$bit\]) < $die_h / 2 ? "south" : "north"}]
    if {$edge ne [expr {$pin_y(scan_out\[$bit\]) < $die_h / 2 ? "south" : "north"}]} {
        utl::error FLW 504 "the pins of chain $bit lie on different edges"
    }
    lappend ${edge}_bits [list $bit $pin_x(scan_in\[$bit\])]
}
set south_bits [lmap entry [lsort -integer -index 1 $south_bits] {lindex $entry 0}]
set north_bits [lmap entry [lsort -integer -index 1 $north_bits] {lindex $entry 0}]

# The core flops are shared between the edges in proportion to their chains,
# the northmost to the north chains.
set by_y [lmap entry [lsort -integer -index 2 [lmap inst $flops(clk) {list $inst {*}[centre $inst]}]] {
    lindex $entry 0
}]
set south_count [expr {[llength $by_y] * [llength $south_bits] / [llength $chain_bits(clk)]}]
set groups [list \
    south [lrange $by_y 0 [expr {$south_count - 1}]] $south_bits \
    north [lrange $by_y $south_count end] $north_bits]

set chains {}
foreach {edge insts bits} $groups {
    if {![llength $bits]} {
        continue
    }
    foreach bit $bits column [columns $insts [llength $bits]] {
        lappend chains $bit clk [snake_order $column [expr {$edge eq "south"}]]
    }
}
set ring_pin [[$block findBTerm {scan_in[127]}] getBBox]
lappend chains 127 ring_clk [snake_order $flops(ring_clk) [expr {[$ring_pin yMin] < $die_h / 2}]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 503 "no port $name"
    }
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

# A buffer at a scan port, placed at the pin. Once connected it is kept
# through repair, which would otherwise take it out where the chain's last
# flop also feeds logic.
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

# The tie cell, and any port buffer after it, that drove a scan output in
# the netlist goes once the port is taken from it.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            return
        }
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach {bit clock chain} $chains {
    if {![llength $chain]} {
        utl::error FLW 505 "chain $bit on $clock has no flops"
    }

    # The last flop that captures no crossing goes to the end.
    if {[captures_crossing [lindex $chain end]]} {
        for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
            if {![captures_crossing [lindex $chain $index]]} {
                break
            }
        }
        if {$index < 0} {
            utl::error FLW 506 "every flop of chain $bit captures a crossing"
        }
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }

    # Scan input, through a port buffer of its own, since the port was
    # unread when the ports were buffered
    set head_port [port_net "scan_in\[$bit\]"]
    if {$head_port eq "NULL"} {
        set head_port [odb::dbNet_create $block "scan_in_${bit}_port"]
        [$block findBTerm "scan_in\[$bit\]"] connect $head_port
    }
    set buffer [port_buffer "scan_in\[$bit\]"]
    [$buffer findITerm A] connect $head_port
    set previous [odb::dbNet_create $block "scan_in_${bit}_buffered"]
    [$buffer findITerm Y] connect $previous
    $buffer setDoNotTouch 1

    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
        puts $report "$bit $clock [$flop getName]"
    }

    # Scan output: the tie that the RTL left gives way to the last flop,
    # through a port buffer.
    set tail_port [$block findBTerm "scan_out\[$bit\]"]
    set tie_net [$tail_port getNet]
    if {$tie_net ne "NULL"} {
        $tail_port disconnect
    }
    set port_net [odb::dbNet_create $block "scan_out_${bit}_port"]
    $tail_port connect $port_net
    set buffer [port_buffer "scan_out\[$bit\]"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setDoNotTouch 1

    remove_dead_drivers $tie_net
    utl::info FLW 507 "chain $bit on $clock: [llength $chain] flops"
}
close $report

# Supply pins of the port buffers
global_connect
