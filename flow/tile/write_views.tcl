# ===========================================================================
# write_views.tcl    Tile timing view of one corner, and its LEF
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set corner   $::env(MCR_VIEW_CORNER)
set view_dir $::env(MCR_VIEW_DIR)

# ---------------------------------------------------------------------------
# One corner alone
# ---------------------------------------------------------------------------

# With several corners loaded, every view would take the slow corner's
# clock to output and hide hold misses at the top.
switch $corner {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    typical { set libraries $::env(TC_NLDM_LIB_FILES) }
    default { error "views: unknown corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The constraints without their driving cells and derates: a driver on the
# clock port would be counted into every arc of the model, and the chip
# applies its own derate to the tile. The port budgets count from the mean
# clock arrival measured as the constraints are read, so they are read
# after the parasitics, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(MCR_VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name mcr_tile_$corner -cell_name mcr_tile $view_dir/mcr_tile_$corner.lib.new
file rename -force $view_dir/mcr_tile_$corner.lib.new $view_dir/mcr_tile_$corner.lib

# ---------------------------------------------------------------------------
# Slack of each mode
# ---------------------------------------------------------------------------

# The model is written with scan_en free, so that it keeps the functional
# and the scan arcs. Sign-off holds scan_en in each mode, and the slack is
# reported the same way.
set_case_analysis 1 [get_ports scan_en]
foreach group {max min} {
    puts [format "views: %s shift %s slack %8.1f ps" $corner $group [worst_slack -$group]]
}

# The first set_mode drops every constraint read so far, so the functional
# ones start from nothing.
set_mode func
read_sdc $::env(MCR_VIEW_FUNC_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
foreach group {max min} {
    puts [format "views: %s func %s slack %8.1f ps" $corner $group [worst_slack -$group]]
}

if {$corner ne "slow"} { exit }

# ---------------------------------------------------------------------------
# Abstract with M6 open
# ---------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $view_dir/mcr_tile.lef.new

# The abstract blocks every used layer over the whole tile. M6 holds only
# the tile's supply straps, which are pins, and the top routes its column
# buses between them, so the M6 obstruction is removed.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set channel [open $view_dir/mcr_tile.lef.new]
set text [read $channel]
close $channel
set width  [format %g [expr {[$die dx] / double($dbu)}]]
set height [format %g [expr {[$die dy] / double($dbu)}]]
set pattern "\\s+LAYER M6 ;\\s+RECT\\s+0 0 $width $height ;"
set count [regsub -all $pattern $text "" text]
if {$count != 1} { error "views: found $count full M6 obstructions in the abstract, not one" }
if {[regexp {LAYER M6 ;\s+RECT} [lindex [regexp -inline {OBS.*?END} $text] 0]]} {
    error "views: an M6 obstruction is left in the abstract"
}

set channel [open $view_dir/mcr_tile.lef.new w]
puts -nonewline $channel $text
close $channel
file rename -force $view_dir/mcr_tile.lef.new $view_dir/mcr_tile.lef
puts "views: M6 open over the whole tile"
