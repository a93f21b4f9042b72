# ============================================================================
# place_repair.tcl: setup repair and fenced repeaters after placement
# ============================================================================

# Repair setup on the placed netlist before legalization, so that placed
# timing shows what is left for the clock tree stage. Hold waits for the tree.
repair_timing_helper -setup

# Port buffers of the pass-through
source [file join [file dirname [info script]] fence_repeaters.tcl]
