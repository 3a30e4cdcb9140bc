# =============================================================================
# place.tcl : supply connections of cells added during placement
# =============================================================================
# Timing-driven placement and repair add buffers with open supply pins. The
# connection rules stored by the power grid step join them.

global_connect
