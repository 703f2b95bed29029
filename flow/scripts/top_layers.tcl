# The top routes signals up to TopMetal1, over its own bands and channels
# only. TopMetal2 carries the supply straps and, in the gaps between them,
# the clock trunk, whose nets the router keeps to TopMetal1 and TopMetal2.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal2

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_global_routing_layer_adjustment TopMetal2 0.5
