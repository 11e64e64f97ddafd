# ============================================================================
# congestion.tcl     Global route of the placed top, judged for congestion
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# The global placer leaves some cells over the tiles, where no row lies,
# and their wires would start over the tiles. They are
# legalised into the channels first, as the flow's detailed placement
# will, so that the route is judged on a legal placement.
source [file join [file dirname [info script]] release_regions.tcl]
detailed_placement
check_placement

# The route of the placed top, before the clock tree, so that the
# channels' wiring is judged at the stage the floorplan is changed at.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_gp.rpt

estimate_parasitics -global_routing
set channel [open $::env(REPORTS_DIR)/congestion_gp_timing.rpt w]
foreach command {
    {report_worst_slack -max -digits 3}
    {report_tns -digits 3}
    {report_checks -path_delay max -group_path_count 10 -format end}
} {
    sta::with_output_to_variable text { {*}$command }
    puts $channel $text
}

# Paths of the switch and the column store by group
foreach {group option pins} {
    merge_to_fifo_in   -to       {u_tile*/fifo_in* u_tile*/fifo_write*}
    fifo_read_empty    -to       {u_tile*/fifo_read* u_tile*/fifo_empty*}
    fifo_load_tags     -to       {u_tile*/fifo_load u_tile*/fifo_tag_*}
    fifo_out           -from     {u_tile*/fifo_out* u_tile*/fifo_tag_out*}
    request            -from     {u_tile*/credit_request_*}
    grant              -to       {u_tile*/credit_grant_*}
} {
    set arguments [list $option [get_pins $pins]]
    sta::with_output_to_variable text {
        report_checks -path_delay max -group_path_count 1 -format end {*}$arguments
    }
    puts $channel "$group\n$text"
}
close $channel

# The routed guides stay in the database; the DEF is for the picture.
write_guides $::env(RESULTS_DIR)/congestion_gp.guide
write_def $::env(RESULTS_DIR)/congestion_gp.def
