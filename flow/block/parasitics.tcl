# ===========================================================================
# parasitics.tcl     Wire estimates of the top, by the layers it routes on
# ===========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices every signal wire at about 32 ohm/um. The top's long
# wires, the switch's flit buses, the links and the column outputs, run on
# M6 and M7 over the tiles at about 12, so the platform's figure made the
# repairs before routing buffer them almost three times too densely.
set_wire_rc -signal -layer M6

# The platform prices clock wires at about 51 ohm/um, while the tree is
# routed on M5 at 19, so the estimate would overbuild the tree.
set_wire_rc -clock -layer M5
