# ===========================================================================
# wire_rc.tcl : layer and wire parasitics of the tile
# ===========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and M5, whose 19 to 20 ohm/um are taken instead.
set_wire_rc -clock -layer M5
