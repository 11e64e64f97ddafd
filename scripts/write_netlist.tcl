# ===========================================================================
# write_netlist.tcl  Writes a layout database as a Verilog netlist
# ===========================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Ports left out of the copy, by glob pattern
set removed 0
if {[info exists ::env(REMOVE_PORTS)]} {
    foreach pattern $::env(REMOVE_PORTS) {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
                incr removed
            }
        }
    }
    if {$removed == 0} { error "write netlist: no port matches $::env(REMOVE_PORTS)" }
}

# Cells without a signal pin (taps, fillers, decaps) have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" || [$mterm getSigType] eq "CLOCK"} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "write netlist: [llength [$block getInsts]] instances, $removed ports removed"
