# ============================================================================
# place_connect.tcl: supply pins of cells added during placement
# ============================================================================

# Repair buffers and scan cells enter after the grid's global_connect, so the
# stored connection rules are applied again before the database is written.
global_connect
