# =============================================================================
# global_route.tcl : routing layers and capacity before global routing
# =============================================================================

# Signals stop at M7, because M8 and M9 carry only the supply mesh. The clock
# tree was estimated on M5 and is routed on M5 to M7 to match.
set_routing_layers -signal M2-M7 -clock M5-M7

# M2 carries the pin access of every cell. At a flat 0.25 it was the fullest
# layer after global routing (62%) and held 70% of the detailed router's
# first-pass violations, while M7 stayed under 2%. More of M2 is kept back,
# and a little more of M3.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25
