# ===========================================================================
# parasitics.tcl     Wire estimates of the top, clock wires as M5
# ===========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at about 51 ohm/um, while the tree is
# routed on M5 at 19, so the estimate would overbuild the tree.
set_wire_rc -clock -layer M5
