# ============================================================================
# layout_picture.tcl   Draws a placed or routed layout as PNG
# ============================================================================
# Usage: openroad -no_init -exit scripts/layout_picture.tcl
# with LEF_FILES (space-separated), DEF_FILE and PNG_FILE in the environment.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set resolution 0.1
if {[info exists ::env(PNG_RESOLUTION)]} {
    set resolution $::env(PNG_RESOLUTION)
}

# Cells and pins, no routing grid
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Tracks/*" visible false
save_image -resolution $resolution $::env(PNG_FILE)
