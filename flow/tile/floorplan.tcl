# ===========================================================================
# floorplan.tcl      Tile outline check, scan swap and unit regions
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $cell_area $utilization]

# Near-square means within one row height plus 2% of the side.
if {abs($die_width - $die_height) > 0.27 + 0.02 * $die_width} {
    error "floorplan: outline $die_width x $die_height um is not near-square"
}

# The block mirrors the top row of tiles, which needs a height of whole
# groups of eight rows and a width of whole sites.
set row [lindex [$block getRows] 0]
set site [$row getSite]
if {[$die dy] % (8 * [$site getHeight]) || [$die dx] % [$site getWidth]} {
    error "floorplan: outline $die_width x $die_height um is off the grid of eight rows and whole sites"
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

# ---------------------------------------------------------------------------
# Unit regions
# ---------------------------------------------------------------------------

# Unit, instance pattern, and box as fractions of the core {x0 y0 x1 y1}.
# Units that are left out are placed freely between these.
# The flit buffer and the logic between units fill the western half and
# the gaps.
set units {
    link_input    {u_link_input.* u_buffer_control.*}
                  {0.00 0.04 0.07 0.96}
    split_engine  {u_split_engine.* u_route_table.*}
                  {0.36 0.00 0.78 0.48}
    output_stage  {u_header_rewrite.* u_branch_queue.* u_output_stage.*}
                  {0.76 0.00 1.00 0.84}
    north_edge    {u_ring_node.* u_register_file.* u_request_register.*}
                  {0.42 0.84 0.80 1.00}
}

# Each region must hold its unit at no more than this density.
set region_density 0.72

foreach {unit patterns box} $units {
    lassign $box x0 y0 x1 y1
    set left   [expr {$core_left + $x0 * $core_width}]
    set bottom [expr {$core_bottom + $y0 * $core_height}]
    set right  [expr {$core_left + $x1 * $core_width}]
    set top    [expr {$core_bottom + $y1 * $core_height}]

    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend members $inst
                set master [$inst getMaster]
                set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
                break
            }
        }
    }
    if {![llength $members]} { error "floorplan: no instance matches the $unit unit ($patterns)" }

    set capacity [expr {($right - $left) * ($top - $bottom) * $region_density}]
    puts [format "floorplan: region %-13s %6d cells %8.1f um2 in %8.1f um2 at %.2f" \
        $unit [llength $members] $area [expr {($right - $left) * ($top - $bottom)}] $region_density]
    if {$area > $capacity} { error "floorplan: the $unit unit ($area um2) does not fit its region" }

    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region $unit]
    foreach inst $members { $group addInst $inst }
}

