# ===========================================================================
# wire_rc.tcl : layer and wire parasitics of the top
# ===========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes 51 ohm/um for clock wires. The tree runs on M4 and
# M5, so the M5 figures are used instead.
set_wire_rc -clock -layer M5
