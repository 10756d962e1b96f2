# =============================================================================
# parasitics.tcl : layer and wire RC for estimates
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, a thin-layer figure. The tree
# is routed on M5 and above, so its estimate follows M5 (19 ohm/um).
set_wire_rc -clock -layer M5
