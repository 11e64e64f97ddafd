# ============================================================================
# place_checks.tcl   Constraint, tile, placement and supply checks
# ============================================================================

set mode     $::env(MCR_CHECK_MODE)
set report   $::env(MCR_CHECK_REPORT)
set sdc      [file normalize [file join [file dirname [info script]] \
                  ../../constraints/brezice_mcr_$mode.sdc]]
if {[info exists ::env(MCR_CHECK_SDC)]} {
    set sdc $::env(MCR_CHECK_SDC)
}
set failures {}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints as committed
# ----------------------------------------------------------------------------

# Every object query of the constraints must find something.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::unmatched {}
foreach command $queries {
    rename ::$command ::block_check_$command
    proc ::$command {args} [string map [list QUERY $command] {
        set found [::block_check_QUERY {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $sdc
foreach command $queries {
    rename ::$command {}
    rename ::block_check_$command ::$command
}
foreach query $::unmatched {
    lappend failures "constraint matches nothing: $query"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup slack on placement wires, for the run record
set slack {}
foreach command {{report_worst_slack -max -digits 1} {report_tns -digits 1}} {
    sta::with_output_to_variable text { {*}$command }
    lappend slack [string trim $text]
}

# In the functional mode the written false path from scan_in leaves the
# chain heads unconstrained: the tiles' scan inputs and the first flops of
# the top's own chains. They are counted, and any other unconstrained
# endpoint fails.
proc from_scan_port {pin_name} {
    set block [ord::get_db_block]
    if {![regexp {^(.*)/([^/]+)$} [string map {\\ {}} $pin_name] -> inst_name term]} {
        return 0
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term]] eq "NULL"} {
        return 0
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match {scan_in\[*\]} [$bterm getName]]} {
                return 1
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

sta::with_output_to_variable text { check_setup -verbose }
set chain_heads 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
        continue
    }
    if {$mode eq "func" && [from_scan_port $line]} {
        incr chain_heads
        continue
    }
    lappend failures "check_setup: $line"
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Area shared by two boxes, in dbu squared
proc overlap {a b} {
    set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    return [expr {$dx > 0 && $dy > 0 ? wide($dx) * $dy : 0}]
}

set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set die    [$block getDieArea]

for {set t 0} {$t < 8} {incr t} {
    set inst [$block findInst u_tile$t]
    if {$inst == "NULL"} {
        lappend failures "tile: u_tile$t missing"
        continue
    }
    set box [$inst getBBox]
    set expected [expr {$t < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
        lappend failures "tile: u_tile$t is [$inst getOrient], not $expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "tile: u_tile$t is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "tile: u_tile$t lies outside the die"
    }
    if {[$box xMin] % $site_w != 0 || [$box yMin] % $row_h != 0} {
        lappend failures "tile: u_tile$t is off the placement grid"
    }
    if {$t < 4 && [$box yMin] != [$die yMin]} {
        lappend failures "tile: u_tile$t does not touch the south die edge"
    }
    if {$t >= 4 && [$die yMax] - [$box yMax] > [ord::microns_to_dbu 12.0]} {
        lappend failures "tile: the north channel above u_tile$t is wider than 12 um"
    }

    # Signal pins centred on a track of their layer
    set transform [$inst getTransform]
    set off_track 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                set grid [$block findTrackGrid $layer]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
                    set tracks [$grid getGridY]
                } else {
                    set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
                    set tracks [$grid getGridX]
                }
                if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
                    incr off_track
                }
            }
        }
    }
    if {$off_track} {
        lappend failures "tile: u_tile$t has $off_track pin shapes off track"
    }
    set tile_box($t) $box
}
for {set a 0} {$a < 8} {incr a} {
    for {set b [expr {$a + 1}]} {$b < 8} {incr b} {
        if {[info exists tile_box($a)] && [info exists tile_box($b)]
            && [overlap $tile_box($a) $tile_box($b)] > 0} {
            lappend failures "tile: u_tile$a overlaps u_tile$b"
        }
    }
}

# Channels at most 12 um wide, by the specification's floorplan
set channel_limit [ord::microns_to_dbu 12.0]
for {set c 0} {$c < 4} {incr c} {
    foreach t [list $c [expr {$c + 4}]] {
        if {![info exists tile_box($t)]} {
            continue
        }
        set west [expr {$c == 0 ? [$die xMin] : [$tile_box([expr {$t - 1}]) xMax]}]
        if {[$tile_box($t) xMin] - $west > $channel_limit} {
            lappend failures "tile: the channel west of u_tile$t is wider than 12 um"
        }
        if {$c == 3 && [$die xMax] - [$tile_box($t) xMax] > $channel_limit} {
            lappend failures "tile: the channel east of u_tile$t is wider than 12 um"
        }
    }
    if {[info exists tile_box($c)] && [info exists tile_box([expr {$c + 4}])]
        && [$tile_box([expr {$c + 4}]) yMin] - [$tile_box($c) yMax] > $channel_limit} {
        lappend failures "tile: the central channel at u_tile$c is wider than 12 um"
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every cell is placed. Cells over a tile are left to legalisation, which
# finds no rows there.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isBlock] && ![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    lappend failures "placement: $unplaced cells unplaced"
}

# Utilization of each channel, by cell centres, and of each unit's region,
# for the run record
proc box_rows {x0 y0 x1 y1} {
    set area 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + wide($dx) * $dy}]
        }
    }
    return $area
}
set utilization {}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
if {[info exists tile_box(0)] && [info exists tile_box(4)]} {
    set central_low  [$tile_box(0) yMax]
    set central_high [$tile_box(4) yMin]
    set north_low    [$tile_box(4) yMax]
    set channels [list \
        north   [list [$die xMin] $north_low [$die xMax] [$die yMax]] \
        central [list [$die xMin] $central_low [$die xMax] $central_high]]
    foreach part {north central vertical} {
        set cell_area($part) 0
    }
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set part [expr {$y >= $north_low ? "north" : ($y >= $central_low && $y < $central_high ? "central" : "vertical")}]
        set cell_area($part) [expr {$cell_area($part) + wide([$box dx]) * [$box dy]}]
    }
    set all_rows [box_rows [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set rows(north)    [box_rows {*}[dict get $channels north]]
    set rows(central)  [box_rows {*}[dict get $channels central]]
    set rows(vertical) [expr {$all_rows - $rows(north) - $rows(central)}]
    foreach part {north central vertical} {
        lappend utilization [format "channel %-16s %9.1f um2 of cells in %9.1f um2 of rows (%4.1f%%)" \
            $part [expr {$cell_area($part) / $dbu2}] [expr {$rows($part) / $dbu2}] \
            [expr {100.0 * $cell_area($part) / max($rows($part), 1)}]]
    }
}
foreach region [$block getRegions] {
    set region_rows 0
    foreach box [$region getBoundaries] {
        set region_rows [expr {$region_rows + [box_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    }
    set area 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set box [$inst getBBox]
            set area [expr {$area + wide([$box dx]) * [$box dy]}]
        }
    }
    lappend utilization [format "region  %-16s %9.1f um2 of cells in %9.1f um2 of rows (%4.1f%%)" \
        [$region getName] [expr {$area / $dbu2}] [expr {$region_rows / $dbu2}] [expr {100.0 * $area / max($region_rows, 1)}]]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {$floating <= 10} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$floating > 10} {
    lappend failures "supply: [expr {$floating - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply: check_power_grid $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set channel [open $report w]
puts $channel "brezice_mcr global placement checks, mode $mode"
if {$chain_heads} {
    puts $channel "  $chain_heads scan chain heads behind the scan_in false path"
}
foreach line [concat $slack $utilization] {
    puts $channel "  $line"
}
if {[llength $failures] == 0} {
    puts $channel "PASS"
} else {
    foreach failure $failures {
        puts $channel "FAIL $failure"
    }
}
close $channel
if {[llength $failures]} {
    foreach failure [lrange $failures 0 40] {
        puts "FAIL $failure"
    }
    error "[llength $failures] placement checks failed"
}
