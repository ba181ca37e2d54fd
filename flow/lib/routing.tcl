# ----------------------------------------------------------------------------
# routing.tcl  Signal layers and placement-time routing capacity
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# One moderate adjustment while placing; the per-layer figures of global
# routing would make the placer inflate cells and crowd the rest.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
