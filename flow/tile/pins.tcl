# ===========================================================================
# pins.tcl           Tile pin placement by edge
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right  [expr {double([$die xMax]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]

# Pins stay this far from the corners, clear of the neighbours' channel wires.
set corner_keepout 2.0

# Ports in the order in which they sit along an edge, bit 0 first.
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp $pattern $name]} { lappend names $name }
    }
    lsort -dictionary $names
}

# Spreads the pins evenly over a stretch of an edge.
proc place_row {names edge layer first last} {
    upvar die_left left die_right right die_bottom bottom die_top top
    set count [llength $names]
    if {$count == 0} { error "pins: no port for the $edge edge between $first and $last um" }
    set step [expr {($last - $first) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$first + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list $left $along] }
            east  { set location [list $right $along] }
            north { set location [list $along $top] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ---------------------------------------------------------------------------
# West: link
# ---------------------------------------------------------------------------

set link_pins [concat \
    [ports_matching {^link_(valid|head|tail)$}] \
    [ports_matching {^link_vc\[}] \
    [ports_matching {^link_flit\[}] \
    [ports_matching {^link_credit\[}]]
place_row $link_pins west M4 [expr {$die_bottom + $corner_keepout}] [expr {$die_top - $corner_keepout}]

# ---------------------------------------------------------------------------
# East: branches
# ---------------------------------------------------------------------------

set branch_pins [concat \
    [ports_matching {^branch_(valid|head|tail|poison)$}] \
    [ports_matching {^branch_data\[}]]
place_row $branch_pins east M4 [expr {$die_bottom + $corner_keepout}] [expr {$die_top - $corner_keepout}]

# ---------------------------------------------------------------------------
# North: the column store's pins either side of clk, credit, scan and core
# reset west of them, ring east of them
# ---------------------------------------------------------------------------

set middle [expr {($die_left + $die_right) / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_top] -force_to_die_boundary

# The store's pins lie in the middle of the edge, where the pin ranges of
# the two columns above a tile column meet, so that the column merges of
# both sit over them. Data bits alternate fifo_in and fifo_out, bits 0 to
# 65 west of clk and the rest east of it. Half a micron either side of clk
# stays free.
set fifo_half 18.0
set fifo_west {}
set fifo_east {}
for {set bit 0} {$bit < 131} {incr bit} {
    set pair [list "fifo_in\\\[$bit\\\]" "fifo_out\\\[$bit\\\]"]
    if {$bit < 66} { lappend fifo_west {*}$pair } else { lappend fifo_east {*}$pair }
}
proc ports_named {patterns} {
    set names {}
    foreach pattern $patterns { lappend names {*}[ports_matching "^${pattern}\$"] }
    return $names
}
place_row [concat [ports_matching {^fifo_(write|read|empty|load|tag_)}] [ports_named $fifo_west]] \
    north M5 [expr {$middle - $fifo_half}] [expr {$middle - 0.5}]
place_row [ports_named $fifo_east] north M5 [expr {$middle + 0.5}] [expr {$middle + $fifo_half}]

set west_pins [concat \
    [ports_matching {^scan_in\[}] \
    [ports_matching {^rst_n$}] \
    [ports_matching {^credit_grant_}] \
    [ports_matching {^credit_request_}]]
place_row $west_pins north M5 [expr {$die_left + $corner_keepout}] [expr {$middle - $fifo_half}]

set east_pins [concat \
    [ports_matching {^ring_clk$}] \
    [ports_matching {^ring_rst_n$}] \
    [ports_matching {^ring_in_}] \
    [ports_matching {^ring_out_}] \
    [ports_matching {^scan_en$}] \
    [ports_matching {^scan_out\[}]]
place_row $east_pins north M5 [expr {$middle + $fifo_half}] [expr {$die_right - $corner_keepout}]

# Every port must have been placed by the rows above.
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || ![llength [$bterm getBPins]]} {
        error "pins: port [$bterm getName] has no place on any edge"
    }
}

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

# Each signal pin is centred on a track of its layer, across the track on
# a horizontal layer and along it on a vertical one.
set off_track {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set grid [$block findTrackGrid $layer]
            if {$grid eq "NULL"} { error "pins: no tracks on [$layer getName]" }
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                set tracks [$grid getGridY]
            } else {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                set tracks [$grid getGridX]
            }
            if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
                lappend off_track "[$bterm getName] ([$layer getName])"
            }
        }
    }
}
if {[llength $off_track]} {
    error "pins: [llength $off_track] pins off their tracks: [lrange $off_track 0 9]"
}
