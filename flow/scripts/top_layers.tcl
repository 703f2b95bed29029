# The top routes signals on every layer up to TopMetal2, over its own bands
# and channels only, and keeps the clock below the supply straps.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_global_routing_layer_adjustment TopMetal2 0.5
