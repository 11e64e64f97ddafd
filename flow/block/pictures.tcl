# ============================================================================
# pictures.tcl       Placement picture of the top
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, tiles and pins, without the supply nets and the routing tracks
set arguments {}
foreach option {
    {{Tracks/Pref}        false}
    {{Tracks/Non Pref}    false}
    {{Nets/Power}         false}
    {{Nets/Ground}        false}
    {{Nets/Signal}        false}
    {{Nets/Clock}         false}
    {{Misc/Scale bar}     true}
} {
    lappend arguments -display_option $option
}
save_image -resolution 0.2 {*}$arguments $::env(PNG_FILE)
