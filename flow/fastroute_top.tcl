# GLOBAL ROUTING CAPACITY
# Between the partitions, the top routes in narrow channels and bands, so it
# reserves less of Metal2 and Metal3 than a partition does.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
