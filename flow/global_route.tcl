# =============================================================================
# global_route.tcl : routing layers and capacity before global routing
# =============================================================================

source [file join [file dirname [info script]] set_rc.tcl]

# Setup is repaired with a margin over the global routes' estimate. On run
# 24's database, endpoints within 60 ps read 13.8 ps better once routed and
# extracted than the estimate with the fitted RC said, but one in a hundred
# read 12.6 ps worse (runs/27_route_correlation.rst).
set ::env(SETUP_SLACK_MARGIN) 10

# Signals stop at M7, because M8 and M9 carry only the supply mesh. The clock
# tree is estimated on M5 and routed on M4 to M7: with M5 to M7 only M6 ran
# east-west, and in run 17 the root's branches along the middle of the core
# found it full and were routed 2.5 times their length (269 um for 109).
# M4 has about the resistance of M5 per um.
set_routing_layers -signal M2-M7 -clock M4-M7

# Run 12's global route filled M2 to 65%, M3 to 55% and M4 to 53%, and left
# M7 at 3%. The detailed router's first pass then found 42,487 violations,
# nine in ten of them on M2 and M3, and took 3.6 hours. More of M2 to M4 is
# kept back and less of M5 to M7, so that long nets climb.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M6 0.20
set_global_routing_layer_adjustment M7 0.10
