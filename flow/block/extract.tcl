# ===========================================================================
# extract.tcl        Routed parasitics of a DEF, as sign-off extracts them
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(MCR_EXTRACT_DEF)

# Via resistances of the platform, which the technology LEF leaves out
set tech  [ord::get_db_tech]
set count 0
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
        [$tech findLayer $via] setResistance [expr {$kohms * 1000.0}]
        incr count
    }
}
close $channel
if {$count == 0} {
    error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MCR_EXTRACT_SPEF)
