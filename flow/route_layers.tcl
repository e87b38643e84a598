# global routing gets more of the vertical tracks than placement did: with Metal2 at 0.65 and
# Metal4 at 0.15, nets in the strips beside the buffer column found no vertical room, went round
# through the other strip and missed setup by up to 4.4 ns after global-route repair
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
