# ===========================================================================
# place_checks.tcl   Constraint, placement and supply checks
# ===========================================================================

set mode   $::env(MCR_CHECK_MODE)
set report $::env(MCR_CHECK_REPORT)
set sdc    [file normalize [file join [file dirname [info script]] ../../constraints/mcr_tile_$mode.sdc]]
set odb    $::env(RESULTS_DIR)/3_place.odb

# Other inputs, for showing that the checks fail
if {[info exists ::env(MCR_CHECK_SDC)]} { set sdc $::env(MCR_CHECK_SDC) }
if {[info exists ::env(MCR_CHECK_ODB)]} { set odb $::env(MCR_CHECK_ODB) }
set failures {}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb

# ---------------------------------------------------------------------------
# Constraints as committed
# ---------------------------------------------------------------------------

# Every object query of the constraints must find something.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::checked_COMMAND {*}$args]
        if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::checked_$command ::$command
}
foreach query $unmatched { lappend failures "constraint matches nothing: $query" }

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The scan data pin at the head of each chain is unconstrained in the
# functional mode by the written false path from scan_in; any other
# unconstrained endpoint fails.
proc from_scan_input {pin_name} {
    if {![regexp {^(.*)/SI$} $pin_name -> inst_name]} { return 0 }
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { return 0 }
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match {scan_in\[*\]} [$bterm getName]]} { return 1 }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

sta::with_output_to_variable text { check_setup -verbose }
set cut_by_scan_path 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints} $line]} continue
    if {$mode eq "func" && [from_scan_input $line]} {
        incr cut_by_scan_path
        continue
    }
    lappend failures "check_setup: $line"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { lappend failures "placement: $unplaced instances unplaced" }
if {[catch { check_placement -verbose } message]} {
    lappend failures "placement: $message"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {$floating <= 10} { lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$floating > 10} { lappend failures "supply: [expr {$floating - 10}] more supply pins off their nets" }
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} {
        lappend failures "supply: check_power_grid $net: $message"
    }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures { puts stderr "FAIL $mode: $failure" }
    exit 1
}

set channel [open $report w]
puts $channel "Placed tile, $mode mode"
foreach corner {slow fast} {
    puts $channel [format "  %-5s setup WNS %8.1f ps  TNS %10.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
}
if {$cut_by_scan_path} {
    puts $channel "  check_setup clean but for $cut_by_scan_path scan chain heads behind the scan_in false path"
} else {
    puts $channel "  check_setup clean"
}
puts $channel "  placement legal, supplies connected"
close $channel
