# ===========================================================================
# check_floorplan.tcl  Holds the placed tile to its floorplan and scan
# ===========================================================================
# openroad -exit scripts/check_floorplan.tcl, with MCR_DEF (placed DEF) and
# MCR_FLOW_CONFIG (the tile's config.mk) in the environment.

set failures {}
proc fail {text} { lappend ::failures $text }

foreach name {MCR_DEF MCR_FLOW_CONFIG FLOW_HOME} {
    if {![info exists ::env($name)]} { error "check_floorplan: $name is not set" }
}
foreach path [list $::env(MCR_DEF) $::env(MCR_FLOW_CONFIG)] {
    if {![file readable $path]} { error "check_floorplan: cannot read $path" }
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

set settings {}
set channel [open $::env(MCR_FLOW_CONFIG)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $channel

set expected {CORE_UTILIZATION 52 CORE_ASPECT_RATIO 1 MAX_ROUTING_LAYER M6 PLATFORM asap7}
dict for {name value} $expected {
    if {![dict exists $settings $name]} {
        fail "settings: $name is not set in the flow"
    } elseif {[dict get $settings $name] ne $value} {
        fail "settings: $name is [dict get $settings $name], not $value"
    }
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(MCR_DEF)

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "mcr_tile"} { error "check_floorplan: $::env(MCR_DEF) holds no mcr_tile" }
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top [um [$die yMax]]
set width  [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

if {abs($width - $height) > 0.27 + 0.02 * $width} {
    fail [format "outline: %.3f x %.3f um is not near-square" $width $height]
}

set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
if {$unplaced} { fail "placement: $unplaced instances are not placed" }

# Taps, scan, port buffers and repair take the 52% of the floorplan to this.
if {$utilization < 52.0 || $utilization > 72.0} {
    fail [format "utilization: %.1f%% of the core, outside 52 to 72%%" $utilization]
}

# ---------------------------------------------------------------------------
# M6, open to the top over the whole tile
# ---------------------------------------------------------------------------

# The tile's signals keep off M6 everywhere. Its north half, where the
# split engine's denser straps do not reach, has five strap pairs.
set die_bottom [um [$die yMin]]
set band_bottom [expr {$die_top - $height / 2.0 - 0.4}]
set m6 [$tech findLayer M6]
# OpenROAD's DEF reader drops EXCEPTPGNET, so the blockage is read from the
# text of the DEF.
set band_blocked 0
set channel [open $::env(MCR_DEF)]
set def_text [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units]} { error "check_floorplan: the DEF has no UNITS" }
set scale [expr {double($def_units)}]
foreach {-> x0 y0 x1 y1} [regexp -all -inline {\- LAYER M6 \+ EXCEPTPGNET RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def_text] {
    if {$x0 / $scale <= $die_left && $x1 / $scale >= $die_right
        && $y0 / $scale <= $die_bottom + 0.001 && $y1 / $scale >= $die_top} {
        set band_blocked 1
    }
}
if {!$band_blocked} { fail "band: no M6 signal blockage covers the whole tile" }

set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "band: no $net_name net"; continue }
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
            set middle [expr {([um [$wire yMin]] + [um [$wire yMax]]) / 2}]
            if {$middle < $band_bottom} continue
            if {[um [$wire xMin]] > $core_left || [um [$wire xMax]] < $core_right} {
                fail "band: a $net_name M6 strap at y = $middle um does not span the tile"
            }
            lappend straps $middle
        }
    }
    set straps [lsort -real $straps]
    if {[llength $straps] != 5} {
        fail "band: [llength $straps] $net_name M6 straps in the north half, not 5"
    } else {
        foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
            if {abs($upper - $lower - 9.0) > 1.5} { fail "band: $net_name straps [expr {$upper - $lower}] um apart, not about 9" }
        }
    }
    set pin_on_m6 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m6} { set pin_on_m6 1 }
            }
        }
    }
    if {!$pin_on_m6} { fail "band: $net_name has no pin on M6" }
}

# The split engine and the route table stay in the south half, under the
# denser straps.
set under_band 0
foreach inst [$block getInsts] {
    if {![string match {u_split_engine.*} [$inst getName]] && ![string match {u_route_table.*} [$inst getName]]} continue
    if {[um [[$inst getBBox] yMax]] > $band_bottom} { incr under_band }
}
if {$under_band} { fail "keep-out: $under_band split engine or route table cells lie in the north half" }

# ---------------------------------------------------------------------------
# Pins and routing layers
# ---------------------------------------------------------------------------

set top_routing_layer [[$tech findLayer M6] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { fail "pins: $name has no pin"; continue }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $top_routing_layer} { fail "layers: pin $name is on [$layer getName], above M6" }
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set edge [expr {abs($x - $die_left) < 0.5 ? "west" : abs($x - $die_right) < 0.5 ? "east" : abs($y - $die_top) < 0.5 ? "north" : abs($y - $die_bottom) < 0.5 ? "south" : "inside"}]
    set side [expr {[string match link_* $name] ? "west" : [string match branch_* $name] ? "east" : "north"}]
    if {$edge ne $side} { fail "pins: $name is on the $edge edge, not the $side edge" }
    if {$name eq "clk" && abs($x - ($die_left + $die_right) / 2) > 1.0} {
        fail [format "pins: clk is %.2f um from the middle of the north edge" [expr {$x - ($die_left + $die_right) / 2}]]
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_routing_layer} {
                fail "layers: [$net getName] has wires on [[$wire getTechLayer] getName]"
                break
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_buffer {inst} { regexp {^BUF} [[$inst getMaster] getName] }

# The net behind a port's buffers, in the direction of the logic.
proc logic_net {net direction} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$direction eq "in"} {
            set next NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} { set next [[[$iterm getInst] findITerm Y] getNet] }
            }
        } else {
            set driver [driver_of $net]
            set next [expr {$driver ne "NULL" && [is_buffer [$driver getInst]] ? [[[$driver getInst] findITerm A] getNet] : "NULL"}]
        }
        if {$next eq "NULL"} { return $net }
        set net $next
    }
    return $net
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[regexp {^(DFF|DHL|DLL)} $master]} { fail "scan: [$inst getName] ($master) is no scan flop" }
}

set chain_clocks {clk clk clk clk clk clk clk clk clk clk clk clk ring_clk}
set on_chains 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { fail "scan: chain $chain has no ports"; continue }
    set net [logic_net [$in_port getNet] in]
    set tail [logic_net [$out_port getNet] out]
    set length 0
    set clocks {}
    set last ""
    while {$net ne $tail && $length <= 700} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                if {$next ne "NULL"} { fail "scan: chain $chain forks at net [$net getName]" }
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} { fail "scan: chain $chain breaks after [expr {$last eq "" ? "scan_in" : $last}]"; break }
        incr length
        lappend clocks [clock_port [$next findITerm CLK]]
        set last [$next getName]
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} { fail "scan: chain $chain ends at $last, whose QN is open"; break }
    }
    incr on_chains $length
    set clocks [lsort -unique $clocks]
    if {$length > 600} { fail "scan: chain $chain holds $length flops, over 600" }
    if {$clocks ne [list [lindex $chain_clocks $chain]]} {
        fail "scan: chain $chain is clocked by {$clocks}, not [lindex $chain_clocks $chain]"
    }
    if {[string match *stage1* $last]} { fail "scan: chain $chain ends on the synchroniser stage $last" }
    puts [format "chain %2d  %-8s %4d flops" $chain [lindex $chain_clocks $chain] $length]
}
if {$on_chains != $scan_flops} { fail "scan: $on_chains flops on chains, of $scan_flops scan flops" }

# scan_en reaches every flop through a buffer tree.
set worst_fanout 0
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[is_buffer [$iterm getInst]]} { lappend pending [[[$iterm getInst] findITerm Y] getNet] }
    }
    set worst_fanout [expr {max($worst_fanout, $loads)}]
}
if {$worst_fanout > 64} { fail "scan: a scan_en net drives $worst_fanout pins, over 64" }

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

puts [format "outline %.3f x %.3f um, utilization %.1f%%, band from y = %.3f um, %d scan flops, scan_en fanout %d" \
    $width $height $utilization $band_bottom $scan_flops $worst_fanout]
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: PASS"
