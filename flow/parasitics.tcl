# ============================================================================
# parasitics.tcl: wire parasitics for placement-stage estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) assumes thin layers, but the tree
# is routed on M4 and above, so clock wires are estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
