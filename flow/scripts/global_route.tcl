# ROUTING LAYERS
# Signals stay on Metal2 to Metal5, and TopMetal1 and TopMetal2 are left to
# the grid and the chip.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# Metal2 carries the pin escapes under the dense rows, so the global router
# keeps most of it free for the detailed router. The upper layers cross the
# strips and the channels.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
