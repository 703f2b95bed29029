# Signals stay on Metal2 to Metal5, so TopMetal1 and TopMetal2 are left to the
# supply grid and to the top.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries the pin escapes of the cells and the SRAMs, so it gets the
# largest derating.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
