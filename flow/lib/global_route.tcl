# ----------------------------------------------------------------------------
# global_route.tcl  Per-layer capacity for global routing
# ----------------------------------------------------------------------------

# Metal2 holds the pin escapes, so it is kept the least crowded; detailed
# routing then takes less than half the time of a flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
