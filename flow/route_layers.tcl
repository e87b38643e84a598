# the pin channels' east mouths overflowed on the horizontal layers with the placement's settings
# (Metal3 0.5, Metal5 0.15), so global routing gives Metal3 and Metal5 more of their tracks
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
