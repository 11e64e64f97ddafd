# ===========================================================================
# check_views.tcl    Holds the abstract and routed tile to the open M6
# ===========================================================================
# openroad -exit check_views.tcl, with MCR_LEF, MCR_DEF, MCR_CELL_LEFS and
# MCR_REPORT in the environment.

set failures {}
proc fail {message} { lappend ::failures $message }

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef $::env(MCR_CELL_LEFS) { read_lef $lef }
read_lef $::env(MCR_LEF)

set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set m6    [[$db getTech] findLayer M6]

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

set master [$db findMaster mcr_tile]
if {$master eq "NULL"} { error "check views: $::env(MCR_LEF) has no macro mcr_tile" }
set width  [$master getWidth]
set height [$master getHeight]
# The top routes on M6 over the whole tile, so the tile's signals keep off
# it everywhere, and the north half's five full-width strap pairs stand.
set band_bottom 0
set north_half [expr {$height / 2}]

# M6 is open to the top over the whole tile.
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} {
        fail "abstract: M6 obstruction from y = [um [$box yMin]] to [um [$box yMax]] um"
    }
}

# Five full-width straps of each supply in the north half are pins.
foreach supply {VDD VSS} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} { fail "abstract: no $supply pin"; continue }
    set straps 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $m6 && [$box yMin] >= $north_half
                && [$box xMin] == 0 && [$box xMax] == $width} {
                incr straps
            }
        }
    }
    if {$straps != 5} { fail "abstract: $supply has $straps full-width M6 straps in the north half, not 5" }
}

# Every signal port of the layout is a pin of the abstract.
set signal_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}

# ---------------------------------------------------------------------------
# Routed layout
# ---------------------------------------------------------------------------

read_def $::env(MCR_DEF)
set block [ord::get_db_block]
if {[$block getName] ne "mcr_tile"} { fail "layout: $::env(MCR_DEF) holds [$block getName]" }
if {[[$block getDieArea] dx] != $width || [[$block getDieArea] dy] != $height} {
    fail "layout: the die differs from the abstract's outline"
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {$signal_ports != $signal_pins} {
    fail "abstract: $signal_pins signal pins, where the layout has $signal_ports ports"
}

# No signal wire or via of the tile lands on M6. The routes
# are read from the DEF text, since the database holds them encoded.
proc top_layer_of_via {name} {
    set via [[ord::get_db_block] findVia $name]
    if {$via eq "NULL"} { set via [[[ord::get_db] getTech] findVia $name] }
    if {$via eq "NULL"} { error "check views: unknown via $name" }
    [$via getTopLayer] getName
}

set def_scale [expr {double($dbu) / [$block getDefUnits]}]
set band_bottom_def [expr {$band_bottom / $def_scale}]
set in_band 0
set routed_m6 0
set channel [open $::env(MCR_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets || ![regexp {(?:ROUTED|NEW) (\S+) (.*)$} $line -> layer route]} continue
    set y ""
    set highest ""
    set m6_metal [expr {$layer eq "M6"}]
    foreach {-> point} [regexp -all -inline {\(\s*\S+\s+(\S+)(?:\s+\S+)?\s*\)} $route] {
        if {$point ne "*"} { set y $point }
        if {$highest eq "" || $y > $highest} { set highest $y }
    }
    foreach {-> name} [regexp -all -inline {\)\s+([A-Za-z]\w*)} $route] {
        if {$name ni {RECT MASK} && [top_layer_of_via $name] eq "M6"} { set m6_metal 1 }
    }
    if {!$m6_metal} continue
    incr routed_m6
    if {$highest ne "" && $highest > $band_bottom_def} {
        incr in_band
        if {$in_band <= 10} { fail "layout: M6 metal of a signal net: $line" }
    }
}
close $channel
if {!$in_nets} { fail "layout: $::env(MCR_DEF) has no NETS section" }
if {$in_band > 10} { fail "layout: [expr {$in_band - 10}] more M6 signal routes" }

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures { puts stderr "FAIL $failure" }
    exit 1
}
set channel [open $::env(MCR_REPORT) w]
puts $channel "Tile abstract [um $width] x [um $height] um, M6 open over the whole tile"
puts $channel "  VDD and VSS with 5 full-width M6 straps each in the north half as pins"
puts $channel "  $signal_pins signal pins, as in the layout"
puts $channel "  $routed_m6 signal routes on M6"
close $channel
